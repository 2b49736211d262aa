"""Worst antenna ratio of each marked gate in a KLayout report."""
import re
import sys

report, limit, allowed = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
try:
    text = open(report).read()
except OSError as error:
    sys.exit(f"antenna_strict: no report ({error})")
if "<report-database>" not in text:
    sys.exit("antenna_strict: the report is not a KLayout report database")

gates = {}
for item in re.findall(r"<item>(.*?)</item>", text, re.S):
    rule = re.search(r"<category>'?([^<']*)'?</category>", item)
    place = re.search(r"polygon: \(([-\d.]+),([-\d.]+)", item)
    ratios = [float(value) for value in re.findall(r"\[#(?:sum_\w+|\w+_ratio)\] float: ([-\d.e+]+)", item)]
    if not (rule and place and ratios):
        sys.exit(f"antenna_strict: unread marker in {report}: {item[:200]}")
    key = (place.group(1), place.group(2))
    gates[key] = max(gates.get(key, 0.0), max(ratios))

over = sorted(((ratio, key) for key, ratio in gates.items() if ratio > allowed), reverse=True)
noted = [key for key, ratio in gates.items() if limit < ratio <= allowed]
print(f"antenna_strict: {len(gates)} marked gates, {len(noted)} between {limit:.0f} and {allowed:.0f}, "
      f"{len(over)} above {allowed:.0f}")
for ratio, (x, y) in over[:20]:
    print(f"  ratio {ratio:7.1f} at gate ({x}, {y}) um")
sys.exit(1 if over else 0)
