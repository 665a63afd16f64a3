# Shimmy-CSI layout picture
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colour each cell by the unit its instance name starts with
GROUPS = [
    ("memories", None, "#5b5b5b"),
    ("lane 0", r"^lanes\\?\[0\\?\]", "#1f77b4"),
    ("lane 1", r"^lanes\\?\[1\\?\]", "#4a9fe0"),
    ("lane 2", r"^lanes\\?\[2\\?\]", "#8cc4f0"),
    ("search", r"^u_search", "#d62728"),
    ("sequencer", r"^u_sequencer", "#ff7f0e"),
    ("combiner", r"^u_combiner", "#2ca02c"),
    ("quantizer", r"^u_quantizer", "#9467bd"),
    ("packer", r"^u_packer", "#8c564b"),
    ("ingest", r"^u_ingest", "#e377c2"),
    ("memory logic", r"^u_(snapshot|beam|coef)", "#bcbd22"),
    ("fabric", r"^u_(regfile|ahb|cdc)", "#17becf"),
    ("clock tree", r"^(clkbuf|clkload|cts)", "#000000"),
    ("other", r"", "#b0b0b0"),
]


def read_sizes(paths):
    """Width and height in um of every LEF macro."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    lefs = os.environ["CELL_LEFS"].split() + os.environ.get("REPAIR_LEFS", "").split() + [os.environ["MACRO_LEF"]]
    sizes = read_sizes(lefs)
    macro = os.environ.get("MACRO", "fakeram_256x128")
    with open(os.environ["DEF"]) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("image: FAIL no COMPONENTS in the DEF")

    # Draw one box for each placed cell on its group's layer
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
    patterns = [(index, re.compile(rule)) for index, (_, rule, _) in enumerate(GROUPS) if rule is not None]
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DBox(*die))
    drawn = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place or master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master == macro:
            group = 0
        else:
            group = next(index for index, pattern in patterns if pattern.search(name))
        top.shapes(layers[group]).insert(db.DBox(x, y, x + width, y + height))
        drawn += 1

    # Render with solid fills and a legend in the log
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "picture"
    for number, (label, _, colour) in enumerate(GROUPS):
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 1}/0@{index + 1}"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        props.name = label
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = f"100/0@{index + 1}"
    props.frame_color = 0x000000
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = 1600
    width = int(height * (die[2] - die[0]) / (die[3] - die[1]))
    view.save_image(os.environ["PNG"], width, height)
    print(f"image: {drawn} cells drawn to {os.environ['PNG']}")
    for label, _, colour in GROUPS:
        print(f"image: {colour} {label}")


main()
