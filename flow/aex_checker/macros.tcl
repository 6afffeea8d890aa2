# BANK AND RING MEMORIES
# Each bank's sum and signature stores stand in one column at the north edge of the core,
# with their pins (all on the master's west edge) turned toward that bank's logic:
#   col0 | bank 0 | col1 | bank 1 | router, rings | bank 2 | col2 | bank 3 | col3
# Columns 0 and 1 are mirrored so that their pins face east. The south strip under the
# columns stays open for the completion streams on their way to the router.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set core_width [expr {$core_right - $core_left}]

# place_macro snaps a macro to the routing grid, so a north edge aimed a little below the
# core's edge keeps it inside.
set core_top [expr {$core_top - 0.1}]

# Columns 1 and 2 stand this share of the core width in from the core's edges, rounded to
# the 5.4 um pitch of the core's M5 straps. The memory pins then keep their place between
# the straps, where the router reaches them; with other offsets it left shorts at the pins.
set inner_share 0.17
set strap_pitch 5.4
set inner_offset [expr {round($inner_share * $core_width / $strap_pitch) * $strap_pitch}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set width [expr {double([$master getWidth]) / $micron}]
  set height [expr {double([$master getHeight]) / $micron}]

  if {[regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.u_(sums|signatures)\.} $name -> bank store]} {
    set x [lindex [list \
      $core_left \
      [expr {$core_left + $inner_offset}] \
      [expr {$core_right - $inner_offset - $width}] \
      [expr {$core_right - $width}]] $bank]
    set stack [expr {$store eq "sums" ? 1 : 2}]
    set y [expr {$core_top - $stack * $height}]
    set orientation [expr {$bank < 2 ? "MY" : "R0"}]
  } elseif {[regexp {g_ring\\?\[(\d)\\?\]\.} $name -> ring]} {
    # Ring 0 takes banks 0 and 1, ring 1 banks 2 and 3: each stands at the west or east
    # side of the middle, pins toward its banks.
    set middle [expr {$core_left + $core_width / 2}]
    if {$ring == 0} {
      set x [expr {$middle - 20.0 - $width}]
      set orientation R0
    } else {
      set x [expr {$middle + 20.0}]
      set orientation MY
    }
    set y [expr {$core_top - $height}]
  } else {
    utl::error FLW 121 "No place is planned for the memory $name."
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
