# Layout picture by unit

import os
import re
import sys
import time
from collections import Counter, defaultdict
from types import SimpleNamespace

import pya

# Units of each level in data-flow order: instance path prefix, legend name, colour.
# A register named after a signal of the level belongs to the unit that drives it.
UNITS = {
    "lac_pipe": [
        ("u_parser.", "parser", 0x1f77b4),
        ("u_lookup.", "session lookup", 0xff7f0e),
        ("u_delay_line.", "delay line", 0x2ca02c),
        ("response_", "response register", 0x17becf),
        ("u_header.", "header builder", 0x9467bd),
        ("u_shifter.", "byte shifter", 0xd62728),
    ],
    "orache_lac": [
        ("u_spine.u_config.", "configuration decoder", 0x1f77b4),
        ("u_spine.u_sequence_file.", "Ns counter file", 0xff7f0e),
        ("u_spine.g_pipe[0].", "template path, pipe 0", 0x2ca02c),
        ("u_spine.g_pipe[1].", "template path, pipe 1", 0x98df8a),
        ("u_spine.g_pipe[2].", "template path, pipe 2", 0x9467bd),
        ("u_spine.g_pipe[3].", "template path, pipe 3", 0xc5b0d5),
        ("u_spine.", "link registers", 0xd62728),
    ],
}

# The spine takes these colours when the partitions are drawn inside the top,
# because the partition's own units already use the colours above
SPINE_COLOURS = {
    "configuration decoder": 0xffe119,
    "Ns counter file": 0x1b9e77,
    "template path, pipe 0": 0x7b4173,
    "template path, pipe 1": 0xde9ed6,
    "template path, pipe 2": 0x393b79,
    "template path, pipe 3": 0x9c9ede,
    "link registers": 0xa6d854,
}

MACRO_LABELS = {
    "fakeram_256x128": "session way",
    "fakeregfile_64x64": "delay regfile",
    "fakeram7_64x256": "template copy",
}

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}

# A partition is never turned by 90 degrees, so its width and height stay as they are
PARTITION_TRANSFORMS = {"N": pya.DTrans.R0, "S": pya.DTrans.R180, "FN": pya.DTrans.M90, "FS": pya.DTrans.M0}

PIN_GROUPS = [
    ("rx", "rx_* pins", 0x08306b),
    ("tx", "tx_* pins", 0xe7298a),
    ("req", "req_* pins", 0x8c564b),
    ("rsp", "rsp_* pins", 0xbcbd22),
    ("misc", "clock, reset, scan pins", 0x000000),
]

PALE_CLASSES = [
    ("buffer", "repair, hold, I/O buffers", 0xd4d4d4),
    ("clock", "clock tree", 0xa8a8a8),
    ("unassigned", "logic of no unit", 0x707070),
]

PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts)")
REPAIR_BUFFER = re.compile(r"^(hold|place|rebuffer|input|output|wire|load_slew|max_cap|max_length|split|mouth_|delaybuf_)")
ANONYMOUS = re.compile(r"^_\d+_$")

# The specification allows 12 um between partitions, and every macro pair of a
# level faces across a gap no wider, so a wider gap is not drawn as a channel.
CHANNEL_WIDTH_LIMIT = 12.0

# Nets wider than this (scan enable, resets, select lines) say nothing about units
FANOUT_LIMIT = 32
IGNORED_PINS = {"SI", "SE", "CLK"}

start = time.time()


def progress(message):
    print(f"layout_image: {message} ({time.time() - start:.1f} s)", flush=True)


# KLayout ends with status 0 on SystemExit with a message, so report and exit with a number
def fail(message):
    print(f"layout_image: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# Read the masters' sizes from the LEFs
partition_def = globals().get("partition_def")
lef_files = lefs.split()
if partition_def:
    lef_files += globals().get("partition_lefs", "").split()
sizes = {}
classes = {}
for lef in lef_files:
    macro = None
    with open(lef) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro:
                classes[macro] = words[1]
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None
progress(f"{len(sizes)} masters from {len(lef_files)} LEFs")


# Read the die, components, pins, regions and net connections from a DEF
def numbers_of(words, scale):
    return [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]


def read_statement(level, section, words):
    scale = level.scale
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        if "PLACED" not in words and "FIXED" not in words:
            return
        if master not in sizes:
            fail(f"no LEF gives the size of {master} ({name})")
        at = words.index("(")
        x, y = float(words[at + 1]) / scale, float(words[at + 2]) / scale
        width, height = sizes[master]
        if words[at + 4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        level.components[name] = (master, pya.DBox(x, y, x + width, y + height))
        level.orientations[name] = words[at + 4]
    elif section == "PINS":
        if "POWER" in words or "GROUND" in words or "LAYER" not in words:
            return
        at = words.index("LAYER")
        x1, y1, x2, y2 = (float(words[at + offset]) / scale for offset in (3, 4, 7, 8))
        placed = max(words.index(word) for word in ("PLACED", "FIXED") if word in words)
        x, y = float(words[placed + 2]) / scale, float(words[placed + 3]) / scale
        if words[placed + 5] in ("E", "W", "FE", "FW"):
            x1, y1, x2, y2 = y1, x1, y2, x2
        level.pins.append((words[1], pya.DBox(x + x1, y + y1, x + x2, y + y2)))
    elif section == "REGIONS":
        numbers = numbers_of(words, scale)
        for corner in range(0, len(numbers) - 3, 4):
            level.regions.append((unescape(words[1]), pya.DBox(*numbers[corner:corner + 4])))
    elif section == "NETS":
        connections = []
        for index, word in enumerate(words):
            if word == "(" and words[index + 1] != "PIN":
                connections.append((words[index + 1], words[index + 2]))
        level.nets.append(connections)


def read_def(path):
    level = SimpleNamespace(design=None, scale=1000.0, die=None, components={}, orientations={}, pins=[], regions=[], nets=[])
    section = None
    statement = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    level.design = words[1]
                elif words[0] == "UNITS":
                    level.scale = float(words[3])
                elif words[0] == "DIEAREA":
                    level.die = pya.DBox(*numbers_of(words, level.scale)[:4])
                elif words[0] in ("COMPONENTS", "PINS", "REGIONS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = []
            if statement is None:
                continue

            # A net's connections end at its first option, and its routing is skipped
            statement.extend(words)
            if section == "NETS" and "+" in words:
                options = words[words.index("+"):]
                if not {"CLOCK", "POWER", "GROUND"} & set(options):
                    read_statement(level, section, statement[:statement.index("+")])
                statement = None
            elif words[-1] == ";":
                read_statement(level, section, statement)
                statement = None
    if level.design not in UNITS or level.die is None or not level.components:
        fail(f"{path} gives no die, no components or a level without units ({level.design})")
    if not os.path.exists(f"{rtl}/{level.design}.sv"):
        fail(f"no RTL of {level.design} in {rtl}")
    progress(f"{level.design}: {len(level.components)} components, {len(level.pins)} signal pins, {len(level.nets)} signal nets")
    return level


# Map each signal of a module to the instance whose output drives it, from the RTL
modules = {}
INSTANCE = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b(u_\w+)\s*\(((?:[^()]|\([^()]*\))*)\);", re.S)
OUTPUT = re.compile(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\w*)")


def read_module(module):
    if module not in modules:
        drivers = {}
        children = {}
        with open(f"{rtl}/{module}.sv") as source:
            for found in INSTANCE.finditer(source.read()):
                child_module, child = found.group(1), found.group(2)
                children[child] = child_module
                # A library cell has no source and names no register
                if not os.path.exists(f"{rtl}/{child_module}.sv"):
                    continue
                with open(f"{rtl}/{child_module}.sv") as child_source:
                    outputs = set(OUTPUT.findall(child_source.read()))
                for port, signal in CONNECTION.findall(found.group(3)):
                    if port in outputs and signal:
                        drivers[signal] = child
        modules[module] = (drivers, children)
    return modules[module]


# Return a cell's path, with a register named after a signal moved into the
# instance that drives the signal, and whether it was moved
def owner_path(name, design):
    path = re.sub(r"\$.*", "", unescape(name))
    module = design
    prefix = ""
    moved = False
    while True:
        if module not in modules and not os.path.exists(f"{rtl}/{module}.sv"):
            return path, moved
        drivers, children = read_module(module)
        head = re.split(r"[.\[]", path[len(prefix):], maxsplit=1)[0]
        if head in children:
            child = head
        elif head in drivers:
            child = drivers[head]
            path = prefix + child + "." + path[len(prefix):]
            moved = True
        else:
            return path, moved
        prefix += child + "."
        module = children[child]


def unit_of(name, design):
    path, moved = owner_path(name, design)
    for prefix, label, colour in UNITS[design]:
        if path.startswith(prefix):
            return label, "signal" if moved else "name"
    return None, None


# Give every cell of a level its kind and, where one is found, its unit
def sort_cells(level):
    # Sort the cells into physical, macro, clock tree, buffer and logic
    kinds = {}
    for name, (master, box) in level.components.items():
        if PHYSICAL_MASTER.match(master):
            kinds[name] = "physical"
        elif classes.get(master) == "BLOCK":
            kinds[name] = "macro"
        elif CLOCK_TREE.match(name):
            kinds[name] = "clock"
        elif REPAIR_BUFFER.match(name):
            kinds[name] = "buffer"
        else:
            kinds[name] = "logic"

    # Seed the units from names, then give every other cell the unit that most of its neighbours have
    labels = {}
    sources = {}
    for name, kind in kinds.items():
        if kind in ("logic", "macro") and not ANONYMOUS.match(name):
            label, source = unit_of(name, level.design)
            if label:
                labels[name] = label
                sources[name] = source
    progress(f"{level.design}: {len(labels)} cells and macros named by unit")

    neighbours = defaultdict(list)
    for connections in level.nets:
        members = [instance for instance, pin in connections if pin not in IGNORED_PINS and kinds.get(instance) in ("logic", "buffer", "macro")]
        if len(members) > FANOUT_LIMIT:
            continue
        for instance in members:
            neighbours[instance].extend(other for other in members if other != instance)

    # Buffers carry a unit between its cells, but are drawn pale
    rounds = 0
    while True:
        found = {}
        for name, kind in kinds.items():
            if kind in ("logic", "buffer") and name not in labels:
                votes = Counter(labels[other] for other in neighbours[name] if other in labels)
                if votes:
                    found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
        sources.update((name, "connection") for name in found)
        rounds += 1
    progress(f"{level.design}: {len(labels)} cells and macros with a unit after {rounds} rounds over the nets")

    counts = Counter()
    for name, kind in kinds.items():
        if kind == "logic" and name in labels:
            counts[(labels[name], sources[name])] += 1
        elif kind == "logic":
            counts["unassigned"] += 1
        else:
            counts[kind] += 1
    level.kinds = kinds
    level.labels = labels
    level.counts = counts


top_level = read_def(def_file)
sort_cells(top_level)
design = top_level.design
die = top_level.die
units = UNITS[design]

# Place the partition's own contents into each of its instances, mirrored as the top places it
partition = None
instances = []
if partition_def:
    partition = read_def(partition_def)
    sort_cells(partition)
    for name, (master, box) in top_level.components.items():
        if master != partition.design:
            continue
        orientation = top_level.orientations[name]
        if orientation not in PARTITION_TRANSFORMS:
            fail(f"{name} is placed {orientation}, but only an unrotated partition can be drawn")
        if (round(box.width(), 3), round(box.height(), 3)) != (round(partition.die.width(), 3), round(partition.die.height(), 3)):
            fail(f"{name} is {box.width():.3f} x {box.height():.3f} um in the top, but {partition_def} gives a die of "
                 f"{partition.die.width():.3f} x {partition.die.height():.3f} um")

        # DEF places the mirrored die with its lower-left corner at the given location
        mirror = pya.DTrans(PARTITION_TRANSFORMS[orientation])
        moved = mirror * partition.die
        instances.append((name, pya.DTrans(box.p1 - moved.p1) * mirror))
    if not instances:
        fail(f"{def_file} places no instance of {partition.design}")
    progress(f"{partition.design} drawn in {', '.join(name for name, transform in instances)}")

    # The partition's units come first, in the colours of its own picture
    units = UNITS[partition.design] + [(prefix, label, SPINE_COLOURS[label]) for prefix, label, colour in units]

# Picture scale in micrometres per pixel, from the die and the legend beside or below it
image_width = int(width)
wide = image_width >= 600
text_pixels = 13 if wide else 9
margin = 0.04 * max(die.width(), die.height())


def pin_group(name):
    group = re.match(r"^(rx|tx|req|rsp)\d*_", name)
    return group.group(1) if group else "misc"


# Gather the levels drawn, the partition once in each of its instances, with their
# regions and pins in top coordinates
drawn = [(top_level, pya.DTrans())] + [(partition, transform) for name, transform in instances]
counts = top_level.counts + (partition.counts if partition else Counter())
regions = list(top_level.regions)
pins = list(top_level.pins)
for name, transform in instances:
    regions += [(region, transform * box) for region, box in partition.regions]
    pins += [(pin, transform * box) for pin, box in partition.pins if pin_group(pin) in ("req", "rsp")]

# A small picture names only the units
legend = [(label, "unit " + label) for prefix, label, colour in units]
if wide:
    legend += [(label, key) for key, label, colour in PALE_CLASSES if counts[key]]
    legend += [("macro", "macro"), ("channel", "channel")]
    if instances:
        legend.append(("partition", "partition"))
    if regions:
        legend.append(("fence region", "region"))
    present = {pin_group(name) for name, box in pins}
    legend += [(label, "pin " + key) for key, label, colour in PIN_GROUPS if key in present]

# Text of font 2 takes about 0.8 of its size per character
legend_width = 3.0 + 0.8 * max(len(label) for label, key in legend)
legend_right = die.height() > die.width() and text_pixels * legend_width < 0.4 * image_width
if legend_right:
    micron_per_pixel = (die.width() + 3 * margin) / (image_width - text_pixels * legend_width)
else:
    micron_per_pixel = (die.width() + 2 * margin) / image_width
size = text_pixels * micron_per_pixel

# Build the picture layout in micrometres
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell(design)
styles = {}


def layer(key, fill=0x000000, frame=None, pattern=0, line=1, style=0):
    if key not in styles:
        styles[key] = (picture.layer(len(styles) + 1, 0, key), fill, fill if frame is None else frame, pattern, line, style)
    return canvas.shapes(styles[key][0])


def text(key, string, x, y, text_size, rotate=False, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignBottom):
    shape = pya.DText(string, pya.DTrans(1 if rotate else 0, False, x, y))
    shape.size = text_size
    shape.font = 2
    shape.halign = halign
    shape.valign = valign
    layer(key).insert(shape)


# Make the layers bottom up, because a later layer is drawn above an earlier one
heavy = 2 if wide else 1
layer("core", 0xffffff, frame=0x909090, pattern=1, style=3)
layer("die", 0xffffff, frame=0x000000, pattern=1)
for key, label, colour in PALE_CLASSES:
    layer(key, colour)
for prefix, label, colour in units:
    layer("unit " + label, colour)
layer("macro", 0xe8e8e8, frame=0x707070, line=heavy)
if instances:
    layer("partition", 0xffffff, frame=0x404040, pattern=1, line=heavy)
layer("region", 0xffffff, frame=0x606060, pattern=1, style=3)
layer("channel", 0xffffff, frame=0x000000, pattern=1, line=heavy, style=2)
layer("macro label", 0x505050)
for key, label, colour in PIN_GROUPS:
    layer("pin " + key, colour)
layer("legend text", 0x202020)
layer("title", 0x202020)

# Draw the die and the core, which the end caps of every row span
layer("die").insert(die)
core = pya.DBox()
for name, (master, box) in top_level.components.items():
    if top_level.kinds[name] == "physical":
        core += box
if not core.empty():
    layer("core").insert(core)

# Draw the cells by unit, leaving out filler, decap and tap cells
for level, transform in drawn:
    for name, kind in level.kinds.items():
        master, box = level.components[name]
        if kind in ("clock", "buffer"):
            layer(kind).insert(transform * box)
        elif kind == "logic" and name in level.labels:
            layer("unit " + level.labels[name]).insert(transform * box)
        elif kind == "logic":
            layer("unassigned").insert(transform * box)

# Draw the macros, each with a label on one or two lines if it fits, and
# outline each drawn partition with its name in the west margin
macros = []
for level, transform in drawn:
    for name, kind in level.kinds.items():
        if kind != "macro":
            continue
        master, box = level.components[name]
        box = transform * box
        macros.append((master, box))
        if partition and master == partition.design:
            layer("partition").insert(box)
            label_size = min(size, 0.4 * margin)
            text("macro label", f"{unescape(name)} ({ORIENTATIONS[level.orientations[name]]})", die.left - margin + 0.8 * label_size,
                 box.center().y, label_size, rotate=True, halign=pya.HAlign.HAlignCenter, valign=pya.VAlign.VAlignCenter)
            continue
        layer("macro").insert(box)
        index = re.search(r"\[(\d+)\]", unescape(name))
        if master in MACRO_LABELS and index:
            label = f"{MACRO_LABELS[master]} {index.group(1)}"
        else:
            label = f"{unescape(name)} ({ORIENTATIONS[level.orientations[name]]})"
        tall = box.height() > 1.5 * box.width()
        along, across = (box.height(), box.width()) if tall else (box.width(), box.height())
        lines = [label]
        if " " in label:
            middle = min((position for position, character in enumerate(label) if character == " "), key=lambda position: abs(position - len(label) / 2))
            split = [label[:middle], label[middle + 1:]]
            if max(len(line) for line in split) < 0.7 * len(label) and 0.9 * along / (0.8 * len(label)) < 8 * micron_per_pixel:
                lines = split
        label_size = min(size, 0.9 * along / (0.8 * max(len(line) for line in lines)), 0.6 * across / (1.3 * len(lines)))
        if label_size < 8 * micron_per_pixel:
            continue
        for line_index, line in enumerate(lines):
            offset = (0.5 * (len(lines) - 1) - line_index) * 1.3 * label_size
            x, y = (box.center().x - offset, box.center().y) if tall else (box.center().x, box.center().y + offset)
            text("macro label", line, x, y, label_size, rotate=tall, halign=pya.HAlign.HAlignCenter, valign=pya.VAlign.VAlignCenter)

# Draw the channels, each the gap between two facing macros of one master
channels = []


def is_channel(gap):
    return 0 < round(gap, 3) <= CHANNEL_WIDTH_LIMIT


for first_index, (first_master, first) in enumerate(macros):
    for second_master, second in macros[first_index + 1:]:
        if first_master != second_master:
            continue
        left, right = (first, second) if first.left <= second.left else (second, first)
        bottom, top = (first, second) if first.bottom <= second.bottom else (second, first)
        if is_channel(right.left - left.right) and min(left.top, right.top) > max(left.bottom, right.bottom):
            channels.append(pya.DBox(left.right, max(left.bottom, right.bottom), right.left, min(left.top, right.top)))
        if is_channel(top.bottom - bottom.top) and min(bottom.right, top.right) > max(bottom.left, top.left):
            channels.append(pya.DBox(max(bottom.left, top.left), bottom.top, min(bottom.right, top.right), top.bottom))
for box in channels:
    layer("channel").insert(box)

# Draw the fence regions that are not channels
for name, box in regions:
    if not any(box.overlaps(channel) for channel in channels):
        layer("region").insert(box)

# Mark the signal pins across the die edge, and the partitions' link pins across theirs
pin_counts = Counter()
mark = 2.5 * micron_per_pixel
for name, box in pins:
    key = pin_group(name)
    pin_counts[key] += 1
    layer("pin " + key).insert(box.enlarged(mark, mark))

# Write the title and the legend
title = f"{design}, die {die.width():.2f} x {die.height():.2f} um"
if wide:
    title += ", data flows west to east"
title_width = die.width() + (margin + legend_width * size if legend_right else 0)
text("title", title, die.left, die.top + 0.5 * margin, min(1.2 * size, title_width / (0.85 * len(title))))

row = 1.6 * size
if legend_right:
    columns = 1
    column_width = 0
    origin = pya.DPoint(die.right + margin, die.top - 0.5 * size)
else:
    columns = max(1, int(die.width() // (legend_width * size)))
    column_width = die.width() / columns
    origin = pya.DPoint(die.left, die.bottom - margin)
rows = -(-len(legend) // columns)
for index, (label, key) in enumerate(legend):
    x = origin.x + (index // rows) * column_width
    y = origin.y - (index % rows) * row
    layer(key).insert(pya.DBox(x, y - 0.5 * size, x + 1.2 * size, y + 0.5 * size))
    text("legend text", label, x + 2 * size, y, size, valign=pya.VAlign.VAlignCenter)
legend_bottom = origin.y - (rows - 1) * row - size

# Name the generator, its inputs and the run under a wide picture, on a second
# line for the partition's DEF to keep the text readable
if wide:
    footer = [f"drawn by scripts/layout_image.py from {def_file}"]
    if partition:
        footer[0] += ","
        footer.append(f"with {partition.design} from {partition_def}")
    if globals().get("run"):
        footer[-1] += f", run {run}"
    footer_top = min(die.bottom - 0.5 * margin, legend_bottom - 0.5 * row)
    footer_size = min(0.8 * size, die.width() / (0.85 * max(len(line) for line in footer)))
    for line in footer:
        text("legend text", line, die.left, footer_top, footer_size, valign=pya.VAlign.VAlignTop)
        legend_bottom = footer_top - footer_size
        footer_top -= 1.5 * footer_size

# Render with every layer styled as made
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.add_missing_layers()
keys = {picture.get_info(style[0]).layer: key for key, style in styles.items()}
for node in view.each_layer():
    index, fill, frame, pattern, line, style = styles[keys[node.source_layer]]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line
    node.line_style = style
view.max_hier()

extent = pya.DBox(die.left - margin, min(die.bottom, legend_bottom) - 0.5 * margin, die.right + margin, die.top + margin + size)
if legend_right:
    extent.right = die.right + 2 * margin + legend_width * size
image_height = int(round(extent.height() / micron_per_pixel))
view.save_image_with_options(image_file, image_width, image_height, 0, 2, 0, extent, False)

# Report the cells of every colour, those of the partition once for all its instances
for level in [top_level] + ([partition] if partition else []):
    if partition:
        print(f"layout_image: {level.design}")
    for prefix, label, colour in UNITS[level.design]:
        by_source = [level.counts[(label, source)] for source in ("name", "signal", "connection")]
        print(f"layout_image: {label:<26} {sum(by_source):6d} cells, {by_source[0]} by name, "
              f"{by_source[1]} by the signal they drive, {by_source[2]} by connection")
    for key, label, colour in PALE_CLASSES:
        print(f"layout_image: {label:<26} {level.counts[key]:6d} cells")
    print(f"layout_image: {'filler, decap, tap':<26} {level.counts['physical']:6d} cells, not drawn")
for key, label, colour in PIN_GROUPS:
    print(f"layout_image: {label:<26} {pin_counts[key]:6d}")
print(f"layout_image: {len(macros)} macros, {len(channels)} channels, {len(regions)} fence regions")
progress(f"wrote {image_file}, {image_width} x {image_height} px")
