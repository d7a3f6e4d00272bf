import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SIZE = 640
OUTLINE = (100, 0)            # the kit's cell outline layer
MEMORY = (200, 0)             # own layers from here on
MEMORY_COLOUR = 0xa8c0f0
LABEL = (201, 0)
LEGEND = (202, 0)
TEXT_PIXELS = 15              # legend text height in pixels
LABEL_SIZE = 4.0              # memory label height in microns

# Each mark: its layer, colour, legend text and least side in pixels. Swaps are by
# far the most, so the rarer kinds get larger marks and are drawn over them.
MARKS = {
    "swap": ((210, 0), 0x10a040, "Vt raised", 3),
    "resize": ((211, 0), 0xc020c0, "downsized", 5),
    "remove": ((212, 0), 0x000000, "removed", 5),
    "vt_lower": ((213, 0), 0xe02020, "Vt lowered", 5),
    "upsize": ((214, 0), 0xe07000, "upsized", 5),
}
DRAW_ORDER = ("swap", "vt_lower", "resize", "upsize", "remove")
KINDS = {"swap": "swap", "vt_lower": "vt_lower", "resize": "resize", "upsize": "upsize",
         "remove_buffer": "remove", "remove_pair": "remove"}
POSITIONAL = {"swap": 3, "vt_lower": 3, "resize": 3, "upsize": 3, "remove_buffer": 2, "remove_pair": 2}
OPTIONS = ("-sig", "-unique", "-net", "-check", "-replay")
ROTATED = ("E", "W", "FE", "FW")

PROGRAM = Path(sys.argv[0]).stem


def fail(message):
    sys.exit(f"{PROGRAM}: {message}")


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


# DEF
def placements(path, what):
    text = read_text(path, what)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"the {what} {path} is not a DEF (no UNITS DISTANCE MICRONS)")
    scale = int(units[1])
    found = {}
    pattern = (r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)"
               r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for name, master, x, y, orientation in re.findall(pattern, text, re.M):
        found[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orientation)
    if not found:
        fail(f"no placed component in the {what} {path}")
    return found


# CHANGE LIST
# The list is Tcl written with [list], so a name with brackets or a dollar is
# braced, and a name may carry backslashes as in the DEF.
def tcl_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        if line[position] == "{":
            depth, end = 1, position + 1
            while end < len(line) and depth:
                if line[end] == "\\":
                    end += 1
                elif line[end] == "{":
                    depth += 1
                elif line[end] == "}":
                    depth -= 1
                end += 1
            if depth:
                raise ValueError("unbalanced brace")
            if end < len(line) and not line[end].isspace():
                raise ValueError("text after a closing brace")
            words.append(line[position + 1:end - 1])
            position = end
            continue
        if line[position] in "\"[$;":
            raise ValueError(f"unexpected {line[position]!r}")
        word = []
        while position < len(line) and not line[position].isspace():
            if line[position] in "{}[]$;\"":
                raise ValueError(f"unexpected {line[position]!r}")
            if line[position] == "\\" and position + 1 < len(line):
                position += 1
            word.append(line[position])
            position += 1
        words.append("".join(word))
    return words


def changes(path):
    found = []
    for number, line in enumerate(read_text(path, "change list").splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        try:
            words = tcl_words(line)
        except ValueError as error:
            fail(f"{path}:{number}: {error}: {line.strip()}")
        if len(words) < 2 or words[0] != "tympanum::change" or words[1] not in KINDS:
            fail(f"{path}:{number}: not a tympanum::change line of a known kind: {line.strip()}")
        kind = words[1]
        arguments = words[2:]
        count = POSITIONAL[kind]
        options = arguments[count:]
        if (len(arguments) < count or any(word.startswith("-") for word in arguments[:count]) or len(options) % 2
                or any(option not in OPTIONS for option in options[0::2])):
            fail(f"{path}:{number}: {kind} takes {count} arguments and then the options {', '.join(OPTIONS)}: {line.strip()}")
        names = arguments[:2] if kind == "remove_pair" else arguments[:1]
        found.append((number, kind, [name.replace("\\", "") for name in names]))
    if not found:
        fail(f"no change in {path}")
    return found


# PICTURE
class Picture:
    def __init__(self, arguments):
        if len(arguments) != 6:
            sys.exit(f"usage: $PYTHON_EXE {arguments[0]} RESULT_GDS RESULT_DEF START_DEF CHANGES OUT.png")
        result_gds, result_def, start_def, change_list, self.target = arguments[1:]
        if not Path(result_gds).is_file():
            fail(f"the result's GDS {result_gds} does not exist")
        self.result = placements(result_def, "result's DEF")
        self.start = placements(start_def, "start's DEF")
        self.changes = changes(change_list)
        self.change_list = change_list
        self.layout = db.Layout()
        try:
            self.layout.read(result_gds)
        except RuntimeError as error:
            fail(f"cannot read the result's GDS {result_gds}: {error}")
        self.top = self.layout.top_cell()
        self.die = self.top.dbbox()
        self.pixel = max(self.die.width(), self.die.height()) / SIZE
        self.counts = {kind: 0 for kind in MARKS}
        self.memories = 0

    def memory(self, left, bottom, width, height, text):
        self.top.shapes(self.layout.layer(*MEMORY)).insert(db.DBox(left, bottom, left + width, bottom + height))
        # Written upright along the memory, near its lower edge.
        place = db.DTrans(db.DTrans.R90, db.DVector(left + width / 2 + LABEL_SIZE * 0.35, bottom + LABEL_SIZE))
        self.top.shapes(self.layout.layer(*LABEL)).insert(db.DText(text, place, LABEL_SIZE, -1))
        self.memories += 1

    # A mark covers the cell's outline and is at least its kind's pixels wide.
    def mark(self, kind, placement):
        master, left, bottom, orientation = placement
        cell = self.layout.cell(master)
        width, height = (cell.dbbox().width(), cell.dbbox().height()) if cell else (0, 0)
        if orientation in ROTATED:
            width, height = height, width
        centre = db.DPoint(left + width / 2, bottom + height / 2)
        least = self.pixel * MARKS[kind][3]
        half_width = max(width, least) / 2
        half_height = max(height, least) / 2
        box = db.DBox(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)
        self.top.shapes(self.layout.layer(*MARKS[kind][0])).insert(box)
        self.counts[kind] += 1

    # A removed cell is no longer in the result, so it is marked where the start placed it.
    def mark_changes(self):
        for number, kind, names in self.changes:
            for name in names:
                mark = KINDS[kind]
                if mark == "remove":
                    if name not in self.start:
                        fail(f"{self.change_list}:{number}: {kind} {name} is not placed in the start")
                    if name in self.result:
                        fail(f"{self.change_list}:{number}: {kind} {name} is still placed in the result")
                    self.mark(mark, self.start[name])
                else:
                    if name not in self.result:
                        fail(f"{self.change_list}:{number}: {kind} {name} is not placed in the result")
                    self.mark(mark, self.result[name])

    # Two rows under the die: the leakage moves, then the repairs.
    def legend(self):
        text = TEXT_PIXELS * self.pixel
        column = self.die.width() / 3
        rows = (("swap", "resize", "remove"), ("vt_lower", "upsize"))
        for row, kinds in enumerate(rows):
            bottom = self.die.bottom - (row + 1) * 1.6 * text
            for index, kind in enumerate(kinds):
                left = self.die.left + index * column
                swatch = db.DBox(left, bottom, left + text, bottom + text)
                self.top.shapes(self.layout.layer(*MARKS[kind][0])).insert(swatch)
                words = f"{MARKS[kind][2]} {self.counts[kind]}"
                place = db.DTrans(db.DVector(left + 1.5 * text, bottom))
                self.top.shapes(self.layout.layer(*LEGEND)).insert(db.DText(words, place, text, -1))

    def save(self):
        self.mark_changes()
        self.legend()
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-font", "2")
        view.set_config("text-color", "#000000")
        view.set_config("cell-box-visible", "false")
        view.set_config("ghost-cells-visible", "false")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        view.max_hier()
        # KLayout marks a text's origin with a dot in its layer's colour, so each text layer
        # takes the colour of what lies under it, and the glyphs take text-color.
        layers = [(OUTLINE, 0xd8d8d8), (MEMORY, MEMORY_COLOUR), (LABEL, MEMORY_COLOUR), (LEGEND, 0xffffff)]
        layers += [MARKS[kind][:2] for kind in DRAW_ORDER]
        for (number, datatype), colour in layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/{datatype}@{index + 1}"
            properties.fill_color = properties.frame_color = colour
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.zoom_fit()
        Path(self.target).parent.mkdir(parents=True, exist_ok=True)
        view.save_image(self.target, SIZE, SIZE)
        print(f"{PROGRAM}: " + ", ".join(f"{MARKS[kind][2]} {self.counts[kind]}" for kind in DRAW_ORDER)
              + f" marked in {self.target}")
