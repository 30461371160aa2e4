import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0


def main():
    if len(sys.argv) != 2:
        print("FAIL antenna: usage: antenna_report.py REPORT.lyrdb")
        return 2
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna: cannot read the report: {error}")
        return 2
    if root.find("categories") is None or root.find("items") is None:
        print("FAIL antenna: the report has no categories or items section")
        return 2

    # GATES
    # The deck marks each gate once for every layer from the first one whose cumulative ratio is over
    # the limit, so the gates are counted by their polygon.
    gates = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        ratios = [float(match.group(1)) for value in values
                  for match in [re.match(r"\[#sum_\w+\] float: ([0-9.eE+-]+)", value)] if match]
        if polygon is None or not ratios:
            print(f"FAIL antenna: unparsed item in {category}: {values[:2]}")
            return 2
        corner = re.match(r"polygon: \(([0-9.-]+),([0-9.-]+)", polygon)
        key = (corner.group(1), corner.group(2)) if corner else polygon
        worst = max(ratios)
        if key not in gates or worst > gates[key][0]:
            gates[key] = (worst, category)

    for (x, y), (worst, category) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        print(f"gate shape at ({x}, {y}) um: cumulative ratio {worst:.1f}, first over at {category}")
    if gates:
        print(f"FAIL antenna: {len(gates)} gate shapes over the ratio of {LIMIT:.0f} without a diode, "
              f"worst {max(worst for worst, _ in gates.values()):.1f}")
        return 1
    print(f"PASS antenna: no gate shape over the ratio of {LIMIT:.0f} without a diode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
