"""Reads the stricter antenna deck's report: fails on a ratio marker over the limit, on any other marker,
and on a report or marker it cannot read."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--limit", type=float, required=True, help="highest ratio that may stand")
options = parser.parse_args()


def fail(message):
    print(f"antenna-gds: FAIL: {message}")
    sys.exit(1)


try:
    root = ElementTree.parse(options.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {options.report}: {error}")

categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    fail(f"{options.report} has no categories or items section")
names = [category.findtext("name") for category in categories.iter("category")]
# The cumulative metal and via rules, one category for each layer
ratio_rule = re.compile(r"^Ant\.[bdef]_")
if not any(ratio_rule.match(name or "") for name in names):
    fail(f"{options.report} names none of the cumulative ratio rules (Ant.b_, Ant.d_, Ant.e_, Ant.f_)")

# The property that each rule judges, by the rule's layer
RULE_RATIO = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
counts = {}
worst = {}
over = []
others = []
for item in items.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    texts = [value.text or "" for value in item.iter("value")]
    if not ratio_rule.match(category):
        others.append((category, texts))
        continue
    # The marker's properties carry every layer's ratio; the rule's own is the cumulative sum up to its layer
    layer = category.split("_", 1)[1]
    if layer not in RULE_RATIO:
        fail(f"unknown layer in rule {category}")
    ratios = []
    for text in texts:
        match = re.match(r"^\[#(\w+)\] float: ([-+0-9.eE]+)$", text.strip())
        if match and match.group(1) == RULE_RATIO[layer]:
            ratios.append(float(match.group(2)))
    if len(ratios) != 1:
        fail(f"a {category} marker does not carry its ratio {RULE_RATIO[layer]} once: {' | '.join(texts)[:300]}")
    ratio = max(ratios)
    worst[category] = max(worst.get(category, 0.0), ratio)
    if ratio > options.limit:
        over.append((category, ratio, texts))

for category in sorted(counts):
    extra = f", worst ratio {worst[category]:.1f}" if category in worst else ""
    print(f"antenna-gds: {category}: {counts[category]} markers{extra}")
for category, ratio, texts in over:
    shape = next((text for text in texts if "(" in text), "")
    print(f"antenna-gds: {category} ratio {ratio:.1f} over {options.limit:g} at {shape[:120]}")
for category, texts in others:
    print(f"antenna-gds: {category} marker at {' | '.join(texts)[:120]}")
if over or others:
    fail(f"{len(over)} ratio markers over {options.limit:g} and {len(others)} other markers")
print(f"antenna-gds: pass, {sum(counts.values())} ratio markers, none over {options.limit:g}")
