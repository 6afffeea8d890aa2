import re
import sys

# The global route's overflow as the run table gives it: the tracks over the adjusted
# capacity that the stage's last report of them names, after its repairs. An incremental
# route after a repair that ends with none over prints no report, so the figure is then 0,
# not the first route's.
PATTERNS = [
    re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks"),
    re.compile(r"GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges"),
]
INCREMENTAL = re.compile(r"^global_route -end_incremental")


def overflow(path):
    found = None
    with open(path, errors="replace") as log:
        for line in log:
            first, second = PATTERNS[0].search(line), PATTERNS[1].search(line)
            if INCREMENTAL.search(line):
                found = 0
            elif first:
                found = int(first.group(2))
            elif second:
                found = int(second.group(1))
    return found


def main():
    status = 0
    for path in sys.argv[1:]:
        value = overflow(path)
        if value is None:
            print(f"{path}: no overflow report")
            status = 1
        else:
            print(f"{path}: {value}")
    return status if len(sys.argv) > 1 else 1


if __name__ == "__main__":
    sys.exit(main())
