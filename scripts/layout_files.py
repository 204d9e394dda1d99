"""LEF and DEF readers for the layout checks."""

import re

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ReadError(Exception):
    pass


def read_lef(paths):
    """Return {master: {"size", "class", "pins": {pin: {"direction", "use", "rects"}}}}."""
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ReadError(f"cannot read LEF {path}: {error}")
        master = None
        pin = None
        layer = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == name:
                master = None
                pin = None
            elif key == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pin["rects"].append((layer, x1, y1, x2, y2))
            elif key == "OBS":
                pin = None
    if not masters:
        raise ReadError("no MACRO found in the LEF files")
    return masters


def transform(orient, width, height, x, y):
    """Map a point of a master onto its placed instance, relative to the placement origin."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise ReadError(f"unknown orientation {orient}")
    return table[orient]


def section(text, name, required=True):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if match is None:
        if required:
            raise ReadError(f"no {name} section")
        return ""
    return match.group(1)


def read_def(path, wiring=False):
    """Return the design's units, die, components, pins and nets.

    Each net is {"use", "terminals": [(instance or "PIN", pin)], "wires": [...]}, where a wire is
    (layer, x1, y1, x2, y2) in microns and a via is (None, x, y, x, y).
    """
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error}")
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units_match is None:
        raise ReadError("no UNITS line")
    units = int(units_match.group(1))
    design = {"units": units, "components": {}, "pins": {}, "nets": {}}

    # Components
    for entry in section(text, "COMPONENTS").split(";"):
        if not entry.strip():
            continue
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                          entry, re.S)
        if match is None:
            raise ReadError(f"unplaced or unread component: {entry.strip()[:100]}")
        name, master, _, x, y, orient = match.groups()
        design["components"][name] = (master, int(x) / units, int(y) / units, orient)

    # Ports
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"- (\S+)", entry)
        if name is None:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        rect = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        location = None
        if place:
            x, y = int(place.group(1)), int(place.group(2))
            if rect:
                x += (int(rect.group(2)) + int(rect.group(4))) / 2
                y += (int(rect.group(3)) + int(rect.group(5))) / 2
            location = (x / units, y / units)
        design["pins"][name.group(1)] = {
            "location": location,
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
        }

    # Nets
    for entry in section(text, "NETS").split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("-"):
            raise ReadError(f"unread net entry: {entry[:100]}")
        head, _, rest = entry.partition("+")
        words = head.split()
        name = words[1]
        terminals = [(instance, pin if instance == "PIN" else pin.replace("\\", ""))
                     for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        use = re.search(r"\+ USE (\S+)", entry)
        net = {"use": use.group(1) if use else "SIGNAL", "terminals": terminals, "wires": []}
        if wiring and re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", entry):
            net["wires"] = read_wiring(entry, units)
        design["nets"][name] = net
    return design


def read_wiring(entry, units):
    """Read the wire segments and via points of one routed net."""
    wires = []
    body = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", entry, maxsplit=1)[1]
    body = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|SHAPE)\b", body)[0]
    for path in re.split(r"\bNEW ", body):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                if last is not None:
                    wires.append((layer, last[0], last[1], x, y))
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                index = close + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                values = tokens[index + 2:close]
                last = (int(values[0]) / units, int(values[1]) / units)
                index = close + 1
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
                index += 2 if token != "TAPER" else 1
            else:
                # a via name at the current point
                if last is None:
                    raise ReadError(f"via {token} without a point")
                wires.append((None, last[0], last[1], last[0], last[1]))
                index += 1
    return wires


def pin_location(design, masters, instance, pin):
    """Centre of a terminal's first shape, in microns."""
    if instance == "PIN":
        location = design["pins"].get(pin, {}).get("location")
        if location is None:
            raise ReadError(f"port {pin} has no placement")
        return location
    master_name, x, y, orient = design["components"][instance]
    master = masters.get(master_name)
    if master is None:
        raise ReadError(f"no LEF for {master_name}")
    shapes = master["pins"].get(pin.replace("\\", ""), {}).get("rects")
    width, height = master["size"]
    if not shapes:
        return (x + width / 2, y + height / 2)
    layer = shapes[0][0]
    first = [shape for shape in shapes if shape[0] == layer]
    cx = (min(shape[1] for shape in first) + max(shape[3] for shape in first)) / 2
    cy = (min(shape[2] for shape in first) + max(shape[4] for shape in first)) / 2
    dx, dy = transform(orient, width, height, cx, cy)
    return (x + dx, y + dy)


def pin_boxes(design, masters, instance, pin):
    """Placed shapes of a terminal as (x1, y1, x2, y2) in microns."""
    if instance == "PIN":
        location = pin_location(design, masters, instance, pin)
        return [(location[0] - 0.1, location[1] - 0.1, location[0] + 0.1, location[1] + 0.1)]
    master_name, x, y, orient = design["components"][instance]
    master = masters[master_name]
    width, height = master["size"]
    boxes = []
    for _, x1, y1, x2, y2 in master["pins"].get(pin.replace("\\", ""), {}).get("rects", []):
        ax, ay = transform(orient, width, height, x1, y1)
        bx, by = transform(orient, width, height, x2, y2)
        boxes.append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return boxes


PLACEMENT = ("PLACED", "FIXED", "FIRM", "COVER")


def stream_def(path, nets=True, skip=None):
    """Read a DEF line by line, strictly, without its wires.

    Returns the units, die box, components {name: (master, x, y, orient)}, ports {name: {"location",
    "direction", "use"}}, nets {name: {"use", "terminals"}} and a count by master of the components
    whose master matches skip, which are counted but not kept. Names lose their escapes. Any line of
    the COMPONENTS, PINS or NETS section that cannot be read, or a section whose count does not
    match its header, raises ReadError.
    """
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error}")
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "skipped": {}}
    counts = {}
    section_name = None
    expected = 0
    entry = []
    entry_line = 0
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section_name is None:
                header = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) (\d+) ;$", text)
                if header:
                    section_name, expected = header.group(1), int(header.group(2))
                    counts[section_name] = 0
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise ReadError(f"line {number}: cannot read the die area")
                    design["die"] = values
                elif text == "END DESIGN":
                    ended = True
                continue

            if text == f"END {section_name}":
                if entry:
                    raise ReadError(f"line {entry_line}: {section_name} entry without its ';'")
                if section_name != "SPECIALNETS" and counts[section_name] != expected:
                    raise ReadError(f"{section_name} holds {counts[section_name]} entries, its header says {expected}")
                section_name = None
                continue
            if section_name == "SPECIALNETS":
                continue

            # Entries start with '-' and end with ';'
            if text.startswith("- "):
                if entry:
                    raise ReadError(f"line {entry_line}: {section_name} entry without its ';'")
                entry_line = number
            elif not entry or not (text.startswith(("+", "(", "NEW ")) or text == ";"):
                raise ReadError(f"line {number}: cannot read {section_name} line: {text[:80]}")
            # Route points are left out, since only terminals and attributes are kept
            if section_name != "NETS" or not text.startswith(("NEW ", "+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")):
                entry.append(text)
            if not text.endswith(";"):
                continue
            counts[section_name] += 1
            words = " ".join(entry).replace(";", " ; ").split()
            entry = []
            if design["units"] is None:
                raise ReadError(f"line {number}: {section_name} before the UNITS line")
            units = design["units"]
            if section_name == "COMPONENTS":
                read_component(design, words, units, skip, entry_line)
            elif section_name == "PINS":
                read_port(design, words, units, entry_line)
            elif nets:
                read_net(design, words, entry_line)
    if section_name is not None:
        raise ReadError(f"the file ends inside {section_name}, after {counts[section_name]} of {expected} entries")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in counts:
            raise ReadError(f"no {name} section")
    if not ended:
        raise ReadError("no END DESIGN line")
    if design["die"] is None:
        raise ReadError("no DIEAREA line")
    return design


def read_component(design, words, units, skip, number):
    if len(words) < 4 or words[0] != "-":
        raise ReadError(f"line {number}: cannot read component: {' '.join(words)[:80]}")
    name, master = words[1].replace("\\", ""), words[2]
    if skip is not None and skip.match(master):
        design["skipped"][master] = design["skipped"].get(master, 0) + 1
        return
    for index, word in enumerate(words):
        if word in PLACEMENT and index + 5 < len(words) and words[index + 1] == "(" and words[index + 4] == ")":
            try:
                x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
            except ValueError:
                break
            design["components"][name] = (master, x, y, words[index + 5])
            return
    raise ReadError(f"line {number}: component {name} has no placement")


def read_port(design, words, units, number):
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"line {number}: cannot read port: {' '.join(words)[:80]}")
    text = " ".join(words)
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
    rect = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    location = None
    if place:
        x, y = int(place.group(1)), int(place.group(2))
        if rect:
            x += (int(rect.group(1)) + int(rect.group(3))) / 2
            y += (int(rect.group(2)) + int(rect.group(4))) / 2
        location = (x / units, y / units)
    design["pins"][words[1].replace("\\", "")] = {
        "location": location,
        "direction": direction.group(1) if direction else "INPUT",
        "use": use.group(1) if use else "SIGNAL",
    }


def read_net(design, words, number):
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"line {number}: cannot read net: {' '.join(words)[:80]}")
    terminals = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise ReadError(f"line {number}: cannot read a terminal of net {words[1]}")
        terminals.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
        index += 4
    if index < len(words) and words[index] not in ("+", ";"):
        raise ReadError(f"line {number}: cannot read net {words[1]} after its terminals: {words[index]}")
    use = "SIGNAL"
    if "USE" in words[index:]:
        position = words.index("USE", index)
        if position + 1 < len(words):
            use = words[position + 1]
    design["nets"][words[1].replace("\\", "")] = {"use": use, "terminals": terminals}
