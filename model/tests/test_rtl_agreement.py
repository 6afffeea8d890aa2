import random
import shutil
import subprocess
from pathlib import Path

from aex_model.hashing import double_rotation_stage1, double_rotation_stage2
from aex_model.lfsr import Lfsr

AGENT_RTL = Path(__file__).resolve().parents[2] / "rtl" / "agent"

BENCH = """
module agreement;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic load = 1'b0;
  logic advance = 1'b0;
  logic [31:0] state;
  logic [31:0] leap;
  logic [63:0] value;
  logic [19:0] version;
  logic [63:0] a;
  logic [63:0] b;
  logic [63:0] hash;

  aex_agent_lfsr u_lfsr (.clk(clk), .rst_n(rst_n), .load(load), .seed(32'h%(seed)08x),
                         .advance(advance), .state(state), .leap(leap));
  aex_hash_stage1 u_stage1 (.value(value), .version(version), .a_out(a), .b_out(b));
  aex_hash_stage2 u_stage2 (.a_in(a), .b_in(b), .hash(hash));

  always #1 clk = ~clk;

  initial begin
%(vectors)s
    @(negedge clk);
    rst_n = 1'b1;
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    advance = 1'b1;
    repeat (%(draws)d) begin
      $display("LFSR %%08x", state);
      @(negedge clk);
    end
    $finish;
  end
endmodule
"""

VECTOR = """    value = 64'h%016x;
    version = 20'h%05x;
    #1 $display("HASH %%016x %%016x %%016x", a, b, hash);"""


def run_bench(tmp_path, seed, pairs, draws):
    simulator = shutil.which("iverilog")
    assert simulator, "Icarus Verilog (iverilog) is needed to compare the model with the RTL"
    bench = tmp_path / "agreement.sv"
    bench.write_text(BENCH % {"seed": seed, "draws": draws,
                              "vectors": "\n".join(VECTOR % pair for pair in pairs)})
    sources = [str(AGENT_RTL / name) for name in
               ("aex_agent_lfsr.sv", "aex_hash_stage1.sv", "aex_hash_stage2.sv")]
    binary = tmp_path / "agreement.vvp"
    subprocess.run([simulator, "-g2012", "-o", str(binary), str(bench), *sources],
                   check=True, capture_output=True, text=True)
    result = subprocess.run(["vvp", "-n", str(binary)], check=True, capture_output=True, text=True)
    return result.stdout.splitlines()


def test_hash_stages_and_lfsr_match_the_rtl(tmp_path):
    rng = random.Random(3)
    pairs = [(0, 0), (1 << 63, 0), ((1 << 64) - 1, (1 << 20) - 1)]
    pairs += [(rng.getrandbits(64), rng.getrandbits(20)) for _ in range(20)]
    seed = 0x9E3779B5
    lines = run_bench(tmp_path, seed, pairs, 6)

    hashes = [line.split()[1:] for line in lines if line.startswith("HASH")]
    assert len(hashes) == len(pairs)
    for (value, version), fields in zip(pairs, hashes):
        first, second = double_rotation_stage1(value, version)
        expected = [first, second, double_rotation_stage2(first, second)]
        assert [int(field, 16) for field in fields] == expected, (hex(value), hex(version))

    states = [int(line.split()[1], 16) for line in lines if line.startswith("LFSR")]
    register = Lfsr(seed)
    expected = [register.state] + [register.advance() for _ in range(5)]
    assert states == expected
