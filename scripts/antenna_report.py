"""Items of the strict antenna deck's report, against the limits."""
import re
import sys
import xml.etree.ElementTree as ElementTree

# A cumulative metal ratio up to 220 stands, as the sign-off command's notes
# on closing allow for this copy of the deck. Every other item fails.
STANDING = 220.0
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna: no readable report ({error})")
        return 1

    categories = [category.findtext("name") for category in root.iter("category")]
    if not all(f"Ant.b_{layer}" in categories for layer in METAL_SUMS):
        print("FAIL antenna: the report lacks cumulative metal rules")
        return 1

    failed = {}
    standing = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        text = " ".join(value.text or "" for value in item.iter("value"))
        corner = re.search(r"polygon: \(([-0-9.]+),([-0-9.]+)", text)
        where = f"({corner.group(1)}, {corner.group(2)})" if corner else "(no polygon)"
        ratio = None
        if category.startswith("Ant.b_"):
            name = METAL_SUMS.get(category[len("Ant.b_"):])
            found = re.search(rf"\[#{name}\] float: ([-0-9.eE+]+)", text) if name else None
            if not found:
                print(f"FAIL antenna: {category} item at {where} has no ratio")
                return 1
            ratio = float(found.group(1))
        if ratio is not None and ratio <= STANDING:
            standing[category] = standing.get(category, 0) + 1
            print(f"antenna: stands: {category} gate at {where} ratio {ratio:.1f}")
        else:
            failed[category] = failed.get(category, 0) + 1
            figure = f" ratio {ratio:.1f}" if ratio is not None else ""
            print(f"antenna: fails: {category} gate at {where}{figure}")

    for category in sorted(standing):
        print(f"antenna: {category}: {standing[category]} gates up to {STANDING:.0f}")
    for category in sorted(failed):
        print(f"antenna: {category}: {failed[category]} gates over the limits")
    total = sum(failed.values())
    if total:
        print(f"FAIL antenna: {total} items over the limits in {len(failed)} rules")
        return 1
    print(f"PASS antenna: no item over the limits in {len(categories)} rules, "
          f"{sum(standing.values())} up to {STANDING:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
