#!/usr/bin/env python3
"""Kit views: platform copy against the kit's current release."""

import argparse
import bisect
import hashlib
import os
import re
import shlex
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor

CELL_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SRAM_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C")
MACROS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
          "RM_IHPSG13_1P_2048x64_c2_bm_bist")
CELL_LIBRARY = "sg13g2_stdcell"
TOP_CELLS = 15

# A macro's XOR stops after this many seconds, and the layers left are named
XOR_BUDGET = 90.0


class ViewError(Exception):
    pass


# Files

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_readable(path, kind="view"):
    if not os.path.isfile(path):
        raise ViewError(f"missing {kind}: {path}")
    try:
        with open(path, "rb") as stream:
            if not stream.read(1):
                raise ViewError(f"empty {kind}: {path}")
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def file_facts(path):
    return {"size": os.path.getsize(path), "sha256": sha256(path)}


# Liberty

class Group:
    __slots__ = ("kind", "args", "attrs", "complex", "groups", "line", "notes")

    def __init__(self, kind, args, line):
        self.notes = []
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []
        self.line = line

    def label(self):
        text = f"{self.kind}({','.join(unquote(arg) for arg in self.args)})"
        related = unquote(self.attrs.get("related_pin", ""))
        kind = unquote(self.attrs.get("timing_type", ""))
        when = unquote(self.attrs.get("when", ""))
        extra = [part for part in (f"from {related}" if related else "", kind, f"when {when}" if when else "") if part]
        return text + (f"[{' '.join(extra)}]" if extra else "")

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|(")')
KEY_ATTRS = ("related_pin", "related_pg_pin", "timing_type", "when")


def unquote(value):
    if value is None:
        return None
    return value[1:-1] if len(value) >= 2 and value[0] == value[-1] == '"' else value


def read_liberty(path):
    try:
        with open(path, encoding="latin-1") as stream:
            text = stream.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")

    # Drop comments and line continuations, keeping the line numbers
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    if "/*" in text:
        raise ViewError(f"cannot parse Liberty {path}: unterminated comment at line {text[:text.index('/*')].count(chr(10)) + 1}")
    text = re.sub(r"\\[ \t]*\n", " \n", text)
    breaks = [match.start() for match in re.finditer("\n", text)]
    tokens = []
    lines = []
    for match in LIBERTY_TOKEN.finditer(text):
        line = bisect.bisect(breaks, match.start()) + 1
        if match.group(1):
            raise ViewError(f"cannot parse Liberty {path}: unterminated string at line {line}")
        tokens.append(match.group(0))
        lines.append(line)

    position = 0
    unterminated = []
    opened = []

    def fail(message, at=None):
        at = position if at is None else at
        if at >= len(tokens) and opened:
            # Name the cell that the file ends in, else the innermost group
            group = next((group for group in opened if group.kind == "cell"), opened[-1])
            raise ViewError(f"cannot parse Liberty {path}: unexpected end of file at line {lines[-1]} "
                            f"inside {group.label()}, opened at line {group.line}")
        line = lines[min(at, len(lines) - 1)] if lines else 0
        raise ViewError(f"cannot parse Liberty {path}: {message} at line {line}")

    def expect_word(at):
        if at >= len(tokens):
            fail("unexpected end of file", at)
        if tokens[at] in "(){}:;,":
            fail(f"unexpected '{tokens[at]}'", at)

    def parse_args(at):
        args = []
        at += 1
        current = []
        while True:
            if at >= len(tokens):
                fail("unexpected end of file in a parenthesised list", at)
            token = tokens[at]
            if token == ")":
                if current:
                    args.append(" ".join(current))
                return args, at + 1
            if token == ",":
                args.append(" ".join(current))
                current = []
            elif token in "{};":
                fail(f"unexpected '{token}' in a parenthesised list", at)
            else:
                current.append(token)
            at += 1

    def parse_body(group, at):
        opened.append(group)
        while True:
            if at >= len(tokens):
                fail(f"unexpected end of file inside {group.label()} opened at line {group.line}", at)
            token = tokens[at]
            if token == "}":
                at += 1
                if at < len(tokens) and tokens[at] == ";":
                    at += 1
                opened.pop()
                return at
            expect_word(at)
            name = token
            if at + 1 >= len(tokens):
                fail(f"unexpected end of file inside {group.label()} opened at line {group.line}", at + 1)
            follow = tokens[at + 1]
            if follow == ":":
                value = []
                at += 2
                start_line = lines[at - 1]
                while at < len(tokens) and tokens[at] != ";" and lines[at] == start_line:
                    if tokens[at] in "{}:":
                        fail(f"attribute {name} has no closing ';'", at)
                    value.append(tokens[at])
                    at += 1
                if at >= len(tokens):
                    fail(f"unexpected end of file in attribute {name}", at)
                if not value:
                    fail(f"attribute {name} has no value", at)
                group.attrs[name] = " ".join(value)
                # Readers take the end of the line as the end of a simple attribute
                if tokens[at] == ";":
                    at += 1
                else:
                    unterminated.append(lines[at - 1])
            elif follow == "(":
                args, at = parse_args(at + 1)
                if at < len(tokens) and tokens[at] == "{":
                    child = Group(name, args, lines[at])
                    at = parse_body(child, at + 1)
                    group.groups.append(child)
                elif at < len(tokens) and tokens[at] == ";":
                    group.complex.setdefault(name, []).append(args)
                    at += 1
                else:
                    fail(f"{name}(...) is followed by neither '{{' nor ';'", at)
            else:
                fail(f"'{name}' is followed by '{follow}'", at + 1)

    if not tokens or tokens[0] != "library":
        fail("no library group", 0)
    if len(tokens) < 3 or tokens[1] != "(":
        fail("library has no name", 1)
    args, position = parse_args(1)
    if position >= len(tokens) or tokens[position] != "{":
        fail("library has no body", position)
    library = Group("library", args, lines[0])
    position = parse_body(library, position + 1)
    if position != len(tokens):
        fail("text after the library group", position)
    library.notes = unterminated
    return library


def keyed(groups):
    seen = Counter()
    result = {}
    for group in groups:
        base = (group.kind, tuple(unquote(arg) for arg in group.args)) + \
            tuple(unquote(group.attrs.get(name, "")) for name in KEY_ATTRS)
        result[base + (seen[base],)] = group
        seen[base] += 1
    return result


def table_values(group):
    rows = group.complex.get("values")
    if not rows:
        return None
    numbers = []
    for arg in rows[0]:
        for part in re.split(r"[,\s]+", unquote(arg).strip()):
            if part:
                try:
                    numbers.append(float(part))
                except ValueError:
                    raise ViewError(f"table {group.label()} at line {group.line} holds '{part}'")
    return numbers


def table_index(group, templates):
    index = []
    for name in ("index_1", "index_2", "index_3"):
        if name in group.complex:
            index.append(tuple(group.complex[name][0]))
        elif group.args and unquote(group.args[0]) in templates:
            template = templates[unquote(group.args[0])]
            if name in template.complex:
                index.append(tuple(template.complex[name][0]))
    return [" ".join(" ".join(part.split()) for part in item) for item in index]


class Change:
    __slots__ = ("path", "what", "name", "old", "new")

    def __init__(self, path, what, name, old, new):
        self.path = path
        self.what = what
        self.name = name
        self.old = old
        self.new = new


def walk(old, new, path, changes, tables, templates):
    """Pair two groups' contents, noting changes and every pair of tables."""
    for name in sorted(set(old.attrs) | set(new.attrs)):
        if old.attrs.get(name) != new.attrs.get(name):
            changes.append(Change(path, "attribute", name, old.attrs.get(name), new.attrs.get(name)))
    is_table = "values" in old.complex or "values" in new.complex
    for name in sorted(set(old.complex) | set(new.complex)):
        if is_table and name in ("values", "index_1", "index_2", "index_3"):
            continue
        if old.complex.get(name) != new.complex.get(name):
            changes.append(Change(path, "complex", name, old.complex.get(name), new.complex.get(name)))
    if is_table:
        old_index = table_index(old, templates[0])
        new_index = table_index(new, templates[1])
        if old_index != new_index:
            changes.append(Change(path, "index", "index", old_index, new_index))
        tables.append((path, old, new))
    old_children = keyed(old.groups)
    new_children = keyed(new.groups)
    for key, child in old_children.items():
        if key not in new_children:
            changes.append(Change(path, "removed", child.label(), child, None))
    for key, child in new_children.items():
        if key not in old_children:
            changes.append(Change(path, "added", child.label(), None, child))
        else:
            walk(old_children[key], child, path + (child,), changes, tables, templates)


def templates_of(library):
    return {unquote(group.args[0]): group for group in library.groups
            if group.kind.endswith("_template") and group.args}


# Table statistics

class Stats:
    """Signed changes of a set of table points or values, absolute and relative."""

    def __init__(self):
        self.points = 0
        self.rel_points = 0
        self.sum_rel = 0.0
        self.sum_abs_rel = 0.0
        self.worst_rel = 0.0
        self.sum_delta = 0.0
        self.sum_abs_delta = 0.0
        self.worst_delta = 0.0
        self.tables = 0
        self.changed_tables = 0

    def add(self, old_values, new_values):
        self.tables += 1
        if old_values != new_values:
            self.changed_tables += 1
        floor = 0.01 * max((abs(value) for value in old_values), default=0.0)
        for old, new in zip(old_values, new_values):
            delta = new - old
            self.points += 1
            self.sum_delta += delta
            self.sum_abs_delta += abs(delta)
            if abs(delta) > abs(self.worst_delta):
                self.worst_delta = delta
            if abs(old) > floor and old != 0.0:
                rel = delta / abs(old)
                self.rel_points += 1
                self.sum_rel += rel
                self.sum_abs_rel += abs(rel)
                if abs(rel) > abs(self.worst_rel):
                    self.worst_rel = rel

    def mean_rel(self):
        return self.sum_rel / self.rel_points if self.rel_points else 0.0

    def mean_abs_rel(self):
        return self.sum_abs_rel / self.rel_points if self.rel_points else 0.0

    def mean_delta(self):
        return self.sum_delta / self.points if self.points else 0.0


def table_category(path, group):
    kind = group.kind
    if kind in ("cell_rise", "cell_fall"):
        return "delay"
    if kind in ("rise_transition", "fall_transition"):
        return "transition"
    if kind in ("rise_constraint", "fall_constraint"):
        return "constraint"
    if kind in ("rise_power", "fall_power", "power") and any(item.kind == "internal_power" for item in path):
        return "internal power"
    return "other tables"


def constraint_type(path):
    for item in reversed(path):
        if item.kind == "timing":
            kind = unquote(item.attrs.get("timing_type", "unknown"))
            return re.sub(r"_(rising|falling)$", "", kind)
    return "unknown"


def compare_tables(tables, stats, by_type=None, mismatched=None):
    for path, old, new in tables:
        old_values = table_values(old)
        new_values = table_values(new)
        if old_values is None or new_values is None:
            raise ViewError(f"table {new.label()} at line {new.line} has no values")
        if len(old_values) != len(new_values):
            if mismatched is not None:
                mismatched.append((path, len(old_values), len(new_values)))
            continue
        category = table_category(path[:-1], old)
        stats[category].add(old_values, new_values)
        if by_type is not None and category == "constraint":
            by_type[constraint_type(path)].add(old_values, new_values)


def number(value):
    try:
        return float(unquote(value))
    except (TypeError, ValueError):
        return None


# Standard cells

def pin_groups(cell):
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    return pins


def cell_leakage(cell, library):
    value = number(cell.attrs.get("cell_leakage_power"))
    if value is None:
        value = number(library.attrs.get("default_cell_leakage_power", "0")) or 0.0
    return value


def compare_cell(old, new, templates):
    changes = []
    tables = []
    walk(old, new, (new,), changes, tables, templates)
    stats = defaultdict(Stats)
    by_type = defaultdict(Stats)
    mismatched = []
    compare_tables(tables, stats, by_type, mismatched)

    # Compare leakage states, pin capacitance and pin limits
    old_states = {unquote(group.attrs.get("when", "")): number(group.attrs.get("value"))
                  for group in old.find("leakage_power")}
    for group in new.find("leakage_power"):
        when = unquote(group.attrs.get("when", ""))
        if when in old_states and old_states[when] is not None and number(group.attrs.get("value")) is not None:
            stats["leakage states"].add([old_states[when]], [number(group.attrs.get("value"))])
    old_pins = {unquote(pin.args[0]): pin for pin in pin_groups(old)}
    limits = []
    for pin in pin_groups(new):
        name = unquote(pin.args[0])
        if name not in old_pins:
            continue
        before = old_pins[name]
        for attr in ("capacitance", "rise_capacitance", "fall_capacitance"):
            old_value = number(before.attrs.get(attr))
            new_value = number(pin.attrs.get(attr))
            if old_value is not None and new_value is not None:
                stats["pin capacitance"].add([old_value], [new_value])
        # The timer loads a late path with a range's top end and an early
        # path with its bottom end
        for attr in ("rise_capacitance_range", "fall_capacitance_range"):
            old_range = [number(value) for value in (before.complex.get(attr) or [[]])[0]]
            new_range = [number(value) for value in (pin.complex.get(attr) or [[]])[0]]
            if len(old_range) == 2 and len(new_range) == 2 and None not in old_range + new_range:
                stats["capacitance range bottom"].add([old_range[0]], [new_range[0]])
                stats["capacitance range top"].add([old_range[1]], [new_range[1]])
        for attr in ("max_capacitance", "min_capacitance", "max_transition", "max_fanout", "min_pulse_width_high",
                     "min_pulse_width_low"):
            if before.attrs.get(attr) != pin.attrs.get(attr):
                limits.append((name, attr, before.attrs.get(attr), pin.attrs.get(attr)))
    return {"changes": changes, "stats": stats, "by_type": by_type, "mismatched": mismatched, "limits": limits}


def library_attrs(library):
    attrs = dict(library.attrs)
    for name, values in library.complex.items():
        attrs[name] = "(" + "; ".join(", ".join(args) for args in values) + ")"
    for group in library.groups:
        if group.kind == "operating_conditions":
            for name, value in group.attrs.items():
                attrs[f"operating_conditions.{name}"] = value
    return attrs


# LEF

LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
LEF_SECTIONS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "BEGINEXT"}


def read_lef(path):
    try:
        with open(path, encoding="latin-1") as stream:
            text = stream.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    tokens = []
    for line_number, line in enumerate(text.split("\n"), 1):
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            if token.startswith("#"):
                break
            tokens.append((token, line_number))

    blocks = {}
    order = []
    position = 0

    def fail(message, at):
        line = tokens[min(at, len(tokens) - 1)][1] if tokens else 0
        raise ViewError(f"cannot parse LEF {path}: {message} at line {line}")

    def statement(at):
        words = []
        while True:
            if at >= len(tokens):
                fail("unexpected end of file in a statement", at)
            token = tokens[at][0]
            if token == ";":
                return words, at + 1
            words.append(token)
            at += 1

    def body(at, end_words, context, entries, kind):
        # Read statements up to END, noting each under its context
        layer = None
        while True:
            if at >= len(tokens):
                fail(f"unexpected end of file before END {' '.join(end_words)}", at)
            token, line = tokens[at]
            word = token.upper()
            if word == "END":
                closing = tokens[at + 1][0] if at + 1 < len(tokens) and tokens[at + 1][1] == line else ""
                if end_words and closing.upper() != end_words[0].upper() and closing != end_words[0]:
                    fail(f"END {closing} where END {end_words[0]} was expected", at)
                return at + (2 if closing else 1)
            if kind == "MACRO" and word == "PIN":
                name = tokens[at + 1][0]
                at = body(at + 2, [name], context + (f"PIN {name}",), entries, "PIN")
                continue
            if kind in ("MACRO", "PIN") and word in ("PORT", "OBS"):
                at = body(at + 1, [], context + (word,), entries, word)
                continue
            if kind == "NONDEFAULTRULE" and word in ("LAYER", "VIA") and not (at + 2 < len(tokens) and tokens[at + 2][0] == ";"):
                name = tokens[at + 1][0]
                at = body(at + 2, [name], context + (f"{word} {name}",), entries, word)
                continue
            words, at = statement(at)
            keyword = words[0].upper()
            if keyword == "LAYER" and kind in ("VIA", "VIARULE", "PORT", "OBS"):
                layer = words[1]
                entries.append((context, "LAYER", " ".join(words[1:])))
                continue
            where = context + ((f"LAYER {layer}",) if layer and kind in ("VIA", "VIARULE", "PORT", "OBS") else ())
            entries.append((where, keyword, " ".join(words[1:])))

    header = []
    while position < len(tokens):
        token, line = tokens[position]
        word = token.upper()
        if word == "END" and position + 1 < len(tokens) and tokens[position + 1][0].upper() == "LIBRARY":
            position += 2
            break
        if word in LEF_BLOCKS:
            if position + 1 >= len(tokens):
                fail(f"{word} without a name", position)
            name = tokens[position + 1][0]
            options = []
            at = position + 2
            while at < len(tokens) and tokens[at][1] == line and tokens[at][0] != ";":
                options.append(tokens[at][0])
                at += 1
            entries = []
            if options:
                entries.append(((), "OPTIONS", " ".join(options)))
            start = position
            position = body(at, [name], (), entries, word)
            key = (word, name)
            if key in blocks:
                fail(f"{word} {name} defined twice", start)
            blocks[key] = entries
            order.append(key)
        elif word in LEF_SECTIONS:
            entries = []
            position = body(position + 1, [word], (), entries, word)
            blocks[(word, "")] = entries
            order.append((word, ""))
        else:
            words, position = statement(position)
            header.append(((), words[0].upper(), " ".join(words[1:])))
    else:
        fail("no END LIBRARY", position)
    blocks[("LIBRARY", "")] = header
    order.insert(0, ("LIBRARY", ""))
    return blocks, order


def entry_map(entries):
    result = defaultdict(list)
    for context, keyword, text in entries:
        result[(context, keyword)].append(text)
    return result


def entry_changes(old_entries, new_entries):
    old_map = entry_map(old_entries)
    new_map = entry_map(new_entries)
    changes = []
    for key in sorted(set(old_map) | set(new_map), key=lambda item: (item[0], item[1])):
        before = old_map.get(key, [])
        after = new_map.get(key, [])
        if sorted(before) != sorted(after):
            changes.append((key, before, after))
    return changes


def via_layers(entries):
    return tuple(sorted(text.split()[0] for context, keyword, text in entries if keyword == "LAYER" and not context))


def compare_lef(old_path, new_path):
    old_blocks, old_order = read_lef(old_path)
    new_blocks, new_order = read_lef(new_path)
    removed = [key for key in old_order if key not in new_blocks]
    added = [key for key in new_order if key not in old_blocks]

    # Pair a removed and an added via rule over the same layers
    renamed = []
    for key in list(removed):
        if key[0] not in ("VIA", "VIARULE"):
            continue
        layers = via_layers(old_blocks[key])
        matches = [other for other in added if other[0] == key[0] and via_layers(new_blocks[other]) == layers]
        if len(matches) == 1:
            renamed.append((key, matches[0], layers))
            removed.remove(key)
            added.remove(matches[0])
    changed = []
    for key in new_order:
        if key in old_blocks:
            differences = entry_changes(old_blocks[key], new_blocks[key])
            if differences:
                changed.append((key, differences))
    for old_key, new_key, layers in renamed:
        changed.append(((old_key[0], f"{old_key[1]} -> {new_key[1]}"), entry_changes(old_blocks[old_key], new_blocks[new_key])))
    return {"old": old_blocks, "new": new_blocks, "removed": removed, "added": added, "renamed": renamed,
            "changed": changed, "blocks": len(set(old_blocks) | set(new_blocks))}


# DEF

def read_def(path):
    with open(path, "rb") as stream:
        data = stream.read()
    match = re.search(rb"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", data, re.M | re.S)
    if not match:
        raise ViewError(f"cannot parse DEF {path}: no COMPONENTS section")
    masters = Counter(name.decode() for name in re.findall(rb"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M))
    if sum(masters.values()) != int(match.group(1)):
        raise ViewError(f"cannot parse DEF {path}: COMPONENTS declares {int(match.group(1))}, "
                        f"{sum(masters.values())} found")
    units = re.search(rb"^UNITS DISTANCE MICRONS (\d+)", data, re.M)
    if not units:
        raise ViewError(f"cannot parse DEF {path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    # Read tracks, generated vias and the layers of route statements
    tracks = defaultdict(set)
    for axis, step, layers in re.findall(rb"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER ([^;]+);", data, re.M):
        for layer in layers.split():
            tracks[layer.decode()].add(int(step) / scale)
    vias = []
    section = re.search(rb"^VIAS\s+\d+\s*;(.*?)^END VIAS", data, re.M | re.S)
    if section:
        for name, text in re.findall(rb"^\s*-\s+(\S+)(.*?);", section.group(1), re.M | re.S):
            rule = re.search(rb"\+\s*VIARULE\s+(\S+)", text)
            if not rule:
                continue
            layers = re.search(rb"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
            enclosure = re.search(rb"\+\s*ENCLOSURE\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", text)
            if not layers or not enclosure:
                raise ViewError(f"cannot parse DEF {path}: via {name.decode()} has no LAYERS or ENCLOSURE")
            vias.append({"name": name.decode(), "rule": rule.group(1).decode(),
                         "layers": [layer.decode() for layer in layers.groups()],
                         "enclosure": [int(value) / scale for value in enclosure.groups()]})
    routed = Counter()
    for start, end in ((rb"^SPECIALNETS", rb"^END SPECIALNETS"), (rb"^NETS", rb"^END NETS")):
        begin = re.search(start, data, re.M)
        finish = re.search(end, data, re.M)
        if begin and finish:
            for layer in re.findall(rb"(?:ROUTED|FIXED|COVER|SHIELD|NEW) ([A-Za-z]\w*)", data[begin.end():finish.start()]):
                routed[layer.decode()] += 1
    return {"path": path, "masters": masters, "tracks": {layer: sorted(steps) for layer, steps in tracks.items()},
            "vias": vias, "routed": routed}


# GDS

def layer_names(path):
    names = {}
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+/\d+)", block)
        if name and source and name.group(1):
            names.setdefault(source.group(1), name.group(1))
    return names


def cell_digest(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        area = 0
        texts = []
        for shape in shapes.each():
            texts.append(str(shape))
            if not shape.is_text():
                polygon = shape.polygon
                if polygon is not None:
                    area += polygon.area()
        info = layout.get_info(index)
        layers[f"{info.layer}/{info.datatype}"] = (len(texts), area * layout.dbu * layout.dbu,
                                                   hashlib.sha256("\n".join(sorted(texts)).encode()).hexdigest())
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans} {instance.na}x{instance.nb} "
                       f"{instance.da} {instance.db}" for instance in cell.each_inst())
    return layers, hashlib.sha256("\n".join(instances).encode()).hexdigest(), len(instances)


def compare_gds(task):
    old_path, new_path, xor = task
    try:
        import klayout.db as db
    except ImportError:
        raise ViewError("the klayout Python module is needed to read GDS: run this script with $PYTHON_EXE")
    start = time.time()
    layouts = []
    for path in (old_path, new_path):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise ViewError(f"cannot read GDS {path}: {error}")
        layouts.append(layout)
    old, new = layouts
    old_cells = {old.cell(index).name: old.cell(index) for index in range(old.cells())}
    new_cells = {new.cell(index).name: new.cell(index) for index in range(new.cells())}
    result = {"cells": (len(old_cells), len(new_cells)), "dbu": (old.dbu, new.dbu),
              "removed": sorted(set(old_cells) - set(new_cells)), "added": sorted(set(new_cells) - set(old_cells)),
              "differ": [], "xor": [], "xor_skipped": [], "tops": ([cell.name for cell in old.top_cells()],
                                                                     [cell.name for cell in new.top_cells()])}
    changed_layers = set()
    for name in sorted(set(old_cells) & set(new_cells)):
        old_layers, old_instances, old_count = cell_digest(old, old_cells[name])
        new_layers, new_instances, new_count = cell_digest(new, new_cells[name])
        rows = []
        for layer in sorted(set(old_layers) | set(new_layers), key=lambda item: tuple(map(int, item.split("/")))):
            before = old_layers.get(layer, (0, 0.0, ""))
            after = new_layers.get(layer, (0, 0.0, ""))
            if before[2] != after[2]:
                rows.append((layer, before[0], after[0], before[1], after[1]))
                changed_layers.add(layer)
        if rows or old_instances != new_instances:
            result["differ"].append((name, rows, (old_count, new_count) if old_instances != new_instances else None))
            if old_instances != new_instances:
                changed_layers.add("*")

    # XOR the flattened top cell on every layer that a changed cell holds
    if xor and result["differ"] and len(old.top_cells()) == 1 and len(new.top_cells()) == 1:
        old_top = old.top_cells()[0]
        new_top = new.top_cells()[0]
        all_layers = {f"{old.get_info(i).layer}/{old.get_info(i).datatype}" for i in old.layer_indexes()} | \
            {f"{new.get_info(i).layer}/{new.get_info(i).datatype}" for i in new.layer_indexes()}
        layers = sorted(all_layers if "*" in changed_layers else changed_layers,
                        key=lambda item: tuple(map(int, item.split("/"))))
        for layer in layers:
            if time.time() - start > XOR_BUDGET:
                result["xor_skipped"].append(layer)
                continue
            layer_number, datatype = map(int, layer.split("/"))
            regions = []
            for layout, top in ((old, old_top), (new, new_top)):
                index = layout.find_layer(layer_number, datatype)
                regions.append(db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region())
            area = (regions[0] ^ regions[1]).area() * old.dbu * old.dbu
            result["xor"].append((layer, regions[0].count(), regions[1].count(), area))
    return result


# CDL and Verilog

SPICE_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6, "g": 1e9, "t": 1e12}


def spice_value(text):
    match = re.fullmatch(r"([-+]?(?:\d+\.?\d*|\.\d+)(?:e[-+]?\d+)?)(meg|[fpnumkgt])?[a-z]*", text.lower())
    if not match:
        return text.lower()
    return f"{float(match.group(1)) * SPICE_SCALE.get(match.group(2), 1.0):.6g}"


def read_text(path):
    try:
        with open(path, encoding="latin-1") as stream:
            return stream.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def read_cdl(path):
    lines = []
    for line in read_text(path).split("\n"):
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        elif line.strip() and not line.lstrip().startswith("*"):
            lines.append(line)
    subckts = {}
    current = None
    for line in lines:
        words = line.split()
        head = words[0].upper()
        if head == ".SUBCKT":
            if len(words) < 2:
                raise ViewError(f"cannot parse CDL {path}: .SUBCKT without a name")
            current = {"pins": tuple(word for word in words[2:] if "=" not in word), "devices": []}
            subckts[words[1]] = current
        elif head == ".ENDS":
            current = None
        elif current is not None:
            params = tuple(sorted(f"{key.lower()}={spice_value(value)}"
                                  for key, value in (word.split("=", 1) for word in words if "=" in word)))
            plain = [word for word in words if "=" not in word]
            current["devices"].append((words[0][0].upper(), plain[-1] if len(plain) > 1 else "", params))
    if not subckts:
        raise ViewError(f"cannot parse CDL {path}: no .SUBCKT found")
    return subckts


def read_verilog(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        header = re.match(r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, re.S)
        ports = tuple(re.findall(r"\w+", header.group(1))) if header else ()
        specify = "".join(re.findall(r"\bspecify\b.*?\bendspecify\b", body, re.S))
        logic = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", body, flags=re.S)
        modules[name] = (ports, " ".join(logic.split()), " ".join(specify.split()))
    if not modules:
        raise ViewError(f"cannot parse Verilog {path}: no module found")
    return modules


def compare_cdl(old_path, new_path, names=None):
    old = read_cdl(old_path)
    new = read_cdl(new_path)
    rows = []
    for name in sorted(set(old) | set(new)):
        if names is not None and name not in names:
            continue
        if name not in old or name not in new:
            rows.append((name, "added" if name in new else "removed"))
            continue
        notes = []
        if old[name]["pins"] != new[name]["pins"]:
            same = sorted(old[name]["pins"]) == sorted(new[name]["pins"])
            notes.append("pin order changed" if same else "pins changed")
        before = Counter(old[name]["devices"])
        after = Counter(new[name]["devices"])
        if before != after:
            notes.append(f"devices or sizes changed ({sum(before.values())} -> {sum(after.values())} devices)")
        if notes:
            rows.append((name, ", ".join(notes)))
    return {"count": (len(old), len(new)), "rows": rows}


def compare_verilog(old_path, new_path, names=None):
    old = read_verilog(old_path)
    new = read_verilog(new_path)
    rows = []
    for name in sorted(set(old) | set(new)):
        if names is not None and name not in names:
            continue
        if name not in old or name not in new:
            rows.append((name, "added" if name in new else "removed"))
            continue
        notes = []
        if old[name][0] != new[name][0]:
            notes.append("port order changed" if sorted(old[name][0]) == sorted(new[name][0]) else "ports changed")
        if old[name][1] != new[name][1]:
            notes.append("logic text changed")
        if old[name][2] != new[name][2]:
            notes.append("specify block changed")
        if notes:
            rows.append((name, ", ".join(notes)))
    return {"count": (len(old), len(new)), "rows": rows}


# Report formatting

NUMERIC = re.compile(r"^[-+]?\d[\d.,e+-]*( (%|ps|uW|um2|fF))?$")


def table(headers, rows, indent="  "):
    rows = [[str(cell) for cell in row] for row in rows]
    columns = range(len(headers))
    widths = [max([len(str(headers[column]))] + [len(row[column]) for row in rows]) for column in columns]
    numeric = [column > 0 and all(NUMERIC.match(row[column]) or row[column] in ("", "-") for row in rows)
               for column in columns]
    lines = [indent + "  ".join((str(header).rjust if numeric[column] else str(header).ljust)(widths[column])
                                for column, header in zip(columns, headers)).rstrip(),
             indent + "  ".join("-" * width for width in widths)]
    for row in rows:
        cells = [(cell.rjust if numeric[column] else cell.ljust)(widths[column]) for column, cell in zip(columns, row)]
        lines.append(indent + "  ".join(cells).rstrip())
    return lines


def heading(text, underline="-"):
    return [text, underline * len(text), ""]


def percent(value, sign=True):
    return f"{value * 100:+.4f} %" if sign else f"{value * 100:.4f} %"


def picoseconds(value):
    return f"{value * 1000:+.3f} ps"


def short(text, width=60):
    text = " ".join(str(text).split())
    return text if len(text) <= width else text[:width - 3] + "..."


def shown(value):
    if value is None:
        return "(none)"
    if isinstance(value, list):
        return "; ".join(", ".join(args) for args in value)
    return str(value)


def weighted(cells, uses, measure):
    total = sum(uses[cell] for cell in cells)
    return sum(uses[cell] * measure(cell) for cell in cells) / total if total else 0.0


def cap_unit(library):
    unit = library.complex.get("capacitive_load_unit")
    if not unit or len(unit[0]) != 2:
        raise ViewError(f"library {library.label()} has no capacitive_load_unit")
    value, name = unit[0]
    factor = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}.get(unquote(name).lower())
    if factor is None:
        raise ViewError(f"library {library.label()} has capacitive_load_unit in '{name}'")
    return float(value) * factor


def cap_reading(value, unit):
    """Describe a capacitance attribute as the library's unit reads it."""
    if value is None:
        return "(none)"
    amount = number(value)
    if amount is None:
        return f"{value} (not a number)"
    if value.startswith('"'):
        return f"{value} (a string) = {amount:g} x {unit * 1e12:g} pF = {amount * unit * 1e15:.3g} fF"
    return f"{value} = {amount * unit * 1e15:.6g} fF"


# Comparison

def parse_job(job):
    kind, target = job
    if kind == "liberty":
        return read_liberty(target)
    if kind == "def":
        return read_def(target)
    return compare_gds(target)


class Comparison:
    def __init__(self, args):
        self.args = args
        kit = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref")
        self.kit_cells = os.path.join(kit, CELL_LIBRARY)
        self.kit_srams = os.path.join(kit, "sg13g2_sram")
        self.platform = os.path.join(args.flow_home, "platforms", "ihp-sg13g2")
        self.layer_file = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
        self.macros = args.macros.split()

        # Name both releases' copy of every view
        self.cell_views = {}
        for corner in CELL_CORNERS:
            name = f"lib/{CELL_LIBRARY}_{corner}.lib"
            self.cell_views[corner] = (os.path.join(self.platform, name), os.path.join(self.kit_cells, name))
        for name in ("lef/sg13g2_tech.lef", f"lef/{CELL_LIBRARY}.lef", f"gds/{CELL_LIBRARY}.gds",
                     f"cdl/{CELL_LIBRARY}.cdl", f"verilog/{CELL_LIBRARY}.v"):
            self.cell_views[os.path.basename(name)] = (os.path.join(self.platform, name), os.path.join(self.kit_cells, name))
        self.macro_views = {}
        for macro in self.macros:
            names = {corner: f"lib/{macro}_{corner}.lib" for corner in SRAM_CORNERS}
            names.update({"LEF": f"lef/{macro}.lef", "GDS": f"gds/{macro}.gds", "CDL": f"cdl/{macro}.cdl",
                          "Verilog": f"verilog/{macro}.v"})
            self.macro_views[macro] = {key: (os.path.join(self.platform, name), os.path.join(self.kit_srams, name))
                                       for key, name in names.items()}

    def check(self):
        print("Checking the views of both releases", flush=True)
        for old, new in self.cell_views.values():
            check_readable(old)
            check_readable(new)
        self.platform_has = {}
        for macro, views in self.macro_views.items():
            for _, new in views.values():
                check_readable(new)
            present = [os.path.exists(old) for old, _ in views.values()]
            if any(present) and not all(present):
                missing = next(old for old, _ in views.values() if not os.path.exists(old))
                raise ViewError(f"missing view: {missing} (the platform holds other views of {macro})")
            if all(present):
                for old, _ in views.values():
                    check_readable(old)
            self.platform_has[macro] = all(present)
        check_readable(self.layer_file, "layer properties file")
        for path in self.args.defs:
            check_readable(path, "layout")

    def read(self):
        jobs = []
        for corner in CELL_CORNERS:
            jobs += [("liberty", path) for path in self.cell_views[corner]]
        for macro, views in self.macro_views.items():
            for corner in SRAM_CORNERS:
                old, new = views[corner]
                jobs += ([("liberty", old)] if self.platform_has[macro] else []) + [("liberty", new)]
        jobs += [("def", path) for path in self.args.defs]
        gds_jobs = [(None, self.cell_views[f"{CELL_LIBRARY}.gds"] + (False,))]
        gds_jobs += [(macro, self.macro_views[macro]["GDS"] + (True,)) for macro in self.macros if self.platform_has[macro]]

        print(f"Reading {len(jobs)} Liberty and DEF files with {self.args.jobs} processes", flush=True)
        with ProcessPoolExecutor(max_workers=self.args.jobs) as pool:
            pending = {}
            for owner, (old, new, xor) in gds_jobs:
                if sha256(old) != sha256(new):
                    print(f"Comparing {os.path.basename(new)} cell by cell", flush=True)
                    pending[owner] = pool.submit(parse_job, ("gds", (old, new, xor)))
            results = list(pool.map(parse_job, jobs))
            self.gds = {owner: future.result() for owner, future in pending.items()}
        self.liberty = {path: result for (kind, path), result in zip(jobs, results) if kind == "liberty"}
        self.layouts = [result for (kind, _), result in zip(jobs, results) if kind == "def"]

        # Sort the placed masters into cells and SRAMs
        self.old_cells = {corner: {unquote(group.args[0]): group for group in self.liberty[self.cell_views[corner][0]].find("cell")}
                          for corner in CELL_CORNERS}
        self.new_cells = {corner: {unquote(group.args[0]): group for group in self.liberty[self.cell_views[corner][1]].find("cell")}
                          for corner in CELL_CORNERS}
        self.cell_uses = Counter()
        self.macro_uses = Counter()
        for layout in self.layouts:
            for master, count in layout["masters"].items():
                if master in self.macros:
                    self.macro_uses[master] += count
                elif any(master in self.old_cells[corner] or master in self.new_cells[corner] for corner in CELL_CORNERS):
                    self.cell_uses[master] += count
                else:
                    raise ViewError(f"{layout['path']} places {master}, which is neither a cell of {CELL_LIBRARY} "
                                    f"nor one of the SRAMs compared")
        for corner in CELL_CORNERS:
            for name in self.cell_uses:
                for cells, release in ((self.old_cells, "platform"), (self.new_cells, "kit")):
                    if name not in cells[corner]:
                        raise ViewError(f"cell {name}, placed in the layouts, is missing from the {release} Liberty at {corner}")

    def report(self, command):
        lines = [f"Generated by scripts/compare_views.py from {self.args.layouts}.",
                 f"Command: {command}",
                 f"Old release: the flow platform's copy in {self.platform}",
                 f"New release: the kit's current release in {self.kit_cells} and {self.kit_srams}",
                 ""]
        self.summary = {}
        for section in (self.releases, self.layout_section, self.cell_liberty, self.lef, self.cell_gds,
                        self.cell_netlists, self.srams, self.bearing):
            lines += section()
        return lines

    def releases(self):
        lines = heading("Releases", "=")
        rows = []
        for corner in CELL_CORNERS:
            old, new = (self.liberty[path] for path in self.cell_views[corner])
            rows.append([f"{CELL_LIBRARY}_{corner}.lib", unquote(old.attrs.get("revision", "(none)")),
                         unquote(new.attrs.get("revision", "(none)"))])
            rows.append(["  date", unquote(old.attrs.get("date", "(none)")), unquote(new.attrs.get("date", "(none)"))])
        for macro in self.macros:
            for corner in SRAM_CORNERS:
                old, new = self.macro_views[macro][corner]
                before = unquote(self.liberty[old].attrs.get("revision", "(none)")) if self.platform_has[macro] else "(no copy)"
                rows.append([os.path.basename(new), before, unquote(self.liberty[new].attrs.get("revision", "(none)"))])
        lines += table(["Liberty", "Platform revision", "Kit revision"], rows)
        lines.append("")

        rows = []
        self.same = {}
        views = [(label, paths) for label, paths in self.cell_views.items() if label not in CELL_CORNERS]
        for macro in self.macros:
            views += [(os.path.basename(paths[1]), paths) for key, paths in self.macro_views[macro].items()]
        for label, (old, new) in views:
            after = file_facts(new)
            if os.path.exists(old):
                before = file_facts(old)
                self.same[new] = before["sha256"] == after["sha256"]
                rows.append([label, before["size"], before["sha256"][:16], after["size"], after["sha256"][:16],
                             "yes" if self.same[new] else "no"])
            else:
                rows.append([label, "-", "(no copy)", after["size"], after["sha256"][:16], "-"])
        lines += table(["View", "Platform bytes", "Platform sha256", "Kit bytes", "Kit sha256", "Same"], rows)
        lines += ["", "  The sha256 columns give the first 16 hexadecimal digits.", ""]
        return lines

    def layout_section(self):
        lines = heading("Layouts", "=")
        rows = []
        for layout in self.layouts:
            cells = sum(count for master, count in layout["masters"].items() if master in self.cell_uses)
            srams = ", ".join(f"{count} {master}" for master, count in sorted(layout["masters"].items())
                              if master in self.macros)
            rows.append([layout["path"], sum(layout["masters"].values()), cells, srams or "none"])
        lines += table(["DEF", "Components", "Cells", "SRAMs"], rows)
        lines += ["", f"  {len(self.cell_uses)} cell masters with {sum(self.cell_uses.values())} instances "
                  f"weight the Liberty figures below.", ""]
        return lines

    def compare_corner(self, corner):
        old_library, new_library = (self.liberty[path] for path in self.cell_views[corner])
        templates = (templates_of(old_library), templates_of(new_library))
        per_cell = {name: compare_cell(self.old_cells[corner][name], self.new_cells[corner][name], templates)
                    for name in sorted(set(self.old_cells[corner]) & set(self.new_cells[corner]))}

        # Compare the library's own attributes, templates and conditions
        library_changes = []
        old_attrs = library_attrs(old_library)
        new_attrs = library_attrs(new_library)
        for name in sorted(set(old_attrs) | set(new_attrs)):
            if old_attrs.get(name) != new_attrs.get(name) and name not in ("date", "revision"):
                library_changes.append((name, old_attrs.get(name), new_attrs.get(name)))
        old_other = keyed([group for group in old_library.groups if group.kind != "cell"])
        new_other = keyed([group for group in new_library.groups if group.kind != "cell"])
        changes = []
        for key in sorted(set(old_other) | set(new_other), key=str):
            if key in old_other and key in new_other:
                walk(old_other[key], new_other[key], (new_other[key],), changes, [], templates)
            else:
                group = old_other.get(key) or new_other.get(key)
                library_changes.append((f"group {group.label()}", "present" if key in old_other else "(none)",
                                        "present" if key in new_other else "(none)"))
        for change in changes:
            library_changes.append((f"{'/'.join(item.label() for item in change.path)} {change.name}",
                                    shown(change.old), shown(change.new)))
        return {"cells": per_cell, "library": library_changes, "old": old_library, "new": new_library,
                "old_attrs": old_attrs, "new_attrs": new_attrs,
                "removed_cells": sorted(set(self.old_cells[corner]) - set(self.new_cells[corner])),
                "added_cells": sorted(set(self.new_cells[corner]) - set(self.old_cells[corner]))}

    def cell_liberty(self):
        lines = heading("Standard-cell Liberty", "=")
        lines += ["Each table point is compared with the same point of the other release. A relative change leaves out",
                  "points below 1 % of the table's largest value. A cell's figure is taken over all points of its",
                  "tables of the category, and the weighted figure is the mean over the cells in use, weighted by",
                  "their instances. The worst point is the largest change of any cell in use, with the cell's name.",
                  ""]
        self.corners = {}
        for corner in CELL_CORNERS:
            print(f"Comparing the cells at {corner}", flush=True)
            self.corners[corner] = self.compare_corner(corner)
        lines += self.cell_summary()
        lines += self.cell_limits()
        lines += self.cell_ranking()
        lines += self.cell_structure()
        lines += self.cell_attributes()
        return lines

    def cell_summary(self):
        summary = self.summary
        uses = self.cell_uses
        rows = []
        measures = (("mean_rel", "mean change"), ("mean_abs_rel", "mean |change|"), ("worst_rel", "worst point"),
                    ("mean_delta", "mean change"), ("worst_delta", "worst point"))
        for category in ("delay", "transition", "constraint", "internal power", "pin capacitance",
                         "capacitance range bottom", "capacitance range top", "leakage states"):
            for measure, label in measures:
                timing = category in ("delay", "transition", "constraint")
                if not timing and measure in ("mean_delta", "worst_delta"):
                    continue
                row = [f"{category}, {label}" + (", ps" if measure in ("mean_delta", "worst_delta") else "")]
                for corner in CELL_CORNERS:
                    per_cell = self.corners[corner]["cells"]
                    cells = [name for name in uses if per_cell[name]["stats"][category].points]
                    if measure.startswith("worst"):
                        worst = max(cells, key=lambda name: abs(getattr(per_cell[name]["stats"][category], measure)),
                                    default=None)
                        value = getattr(per_cell[worst]["stats"][category], measure) if worst else 0.0
                        text = percent(value) if measure == "worst_rel" else picoseconds(value)
                        if value:
                            text += f" {worst}"
                        summary[(corner, category, measure + "_cell")] = worst
                    else:
                        value = weighted(cells, uses, lambda name: getattr(per_cell[name]["stats"][category], measure)())
                        text = picoseconds(value) if measure == "mean_delta" else percent(value, measure == "mean_rel")
                    summary[(corner, category, measure)] = value
                    row.append(text)
                rows.append(row)
        for corner in CELL_CORNERS:
            per_cell = self.corners[corner]["cells"]
            for category in ("delay", "transition", "constraint", "internal power"):
                summary[(corner, category, "tables")] = (
                    sum(per_cell[name]["stats"][category].changed_tables for name in uses),
                    sum(per_cell[name]["stats"][category].tables for name in uses))
        for category in ("delay", "transition", "constraint"):
            rows.append([f"{category} tables changed"] + [
                "{} of {}".format(*summary[(corner, category, "tables")]) for corner in CELL_CORNERS])

        # Leakage of every placed cell together
        for corner in CELL_CORNERS:
            result = self.corners[corner]
            unit = unquote(result["new"].attrs.get("leakage_power_unit", "1pW"))
            if unit != unquote(result["old"].attrs.get("leakage_power_unit", "1pW")):
                raise ViewError(f"leakage_power_unit differs between the releases at {corner}")
            scale = {"1pW": 1e-6, "1nW": 1e-3, "1uW": 1.0, "1mW": 1e3}.get(unit)
            if scale is None:
                raise ViewError(f"unknown leakage_power_unit {unit} at {corner}")
            old_total = sum(count * cell_leakage(self.old_cells[corner][name], result["old"]) for name, count in uses.items())
            new_total = sum(count * cell_leakage(self.new_cells[corner][name], result["new"]) for name, count in uses.items())
            summary[(corner, "leakage")] = (old_total * scale, new_total * scale)
        rows.append(["leakage of all placed cells, platform (uW)"] +
                    [f"{summary[(corner, 'leakage')][0]:.3f}" for corner in CELL_CORNERS])
        rows.append(["leakage of all placed cells, kit (uW)"] +
                    [f"{summary[(corner, 'leakage')][1]:.3f}" for corner in CELL_CORNERS])
        rows.append(["leakage of all placed cells, change"] +
                    [percent(new / old - 1.0) if old else "-" for old, new in
                     (summary[(corner, "leakage")] for corner in CELL_CORNERS)])
        lines = heading("Summary, weighted by use")
        lines += table(["Figure"] + list(CELL_CORNERS), rows)
        lines.append("")

        # Constraints by timing type
        rows = []
        kinds = sorted({kind for corner in CELL_CORNERS for name in uses for kind in self.corners[corner]["cells"][name]["by_type"]})
        for kind in kinds:
            row = [kind]
            for corner in CELL_CORNERS:
                per_cell = self.corners[corner]["cells"]
                cells = [name for name in uses if per_cell[name]["by_type"][kind].points]
                mean = weighted(cells, uses, lambda name: per_cell[name]["by_type"][kind].mean_delta())
                worst = max((per_cell[name]["by_type"][kind].worst_delta for name in cells), key=abs, default=0.0)
                changed = sum(per_cell[name]["by_type"][kind].changed_tables for name in cells)
                total = sum(per_cell[name]["by_type"][kind].tables for name in cells)
                summary[(corner, "type", kind)] = (mean, worst, changed, total)
                row.append(f"{picoseconds(mean)} / {picoseconds(worst)} ({changed} of {total})")
            rows.append(row)
        lines += heading("Constraint tables by timing type: weighted mean / worst point (tables changed)")
        lines += table(["Timing type"] + list(CELL_CORNERS), rows)
        lines.append("")
        return lines

    def cell_limits(self):
        lines = heading("Library attributes, units and limits")
        rows = [[corner, short(name, 50), short(old, 30), short(new, 30)]
                for corner in CELL_CORNERS for name, old, new in self.corners[corner]["library"]]
        self.summary["library changes"] = len(rows)
        if rows:
            lines += table(["Corner", "Attribute", "Platform", "Kit"], rows)
        else:
            lines.append("  No library attribute, unit, default limit, template or operating condition changed.")
        rows = []
        for name in ("capacitive_load_unit", "time_unit", "leakage_power_unit", "default_max_capacitance",
                     "default_max_transition", "default_max_fanout", "default_fanout_load", "default_input_pin_cap"):
            row = [name]
            for corner in CELL_CORNERS:
                old = unquote(self.corners[corner]["old_attrs"].get(name, "(none)"))
                new = unquote(self.corners[corner]["new_attrs"].get(name, "(none)"))
                row.append(new if old == new else f"{old} -> {new}")
            rows.append(row)
        lines += ["", "  Values in force (one value where both releases agree):", ""]
        lines += table(["Attribute"] + list(CELL_CORNERS), rows)
        lines.append("")
        rows = [[corner, name, pin, attr, shown(old), shown(new)]
                for corner in CELL_CORNERS for name in sorted(self.cell_uses)
                for pin, attr, old, new in self.corners[corner]["cells"][name]["limits"]]
        self.summary["pin limits"] = len(rows)
        if rows:
            lines += ["  Pin limits that changed on cells in use:", ""]
            lines += table(["Corner", "Cell", "Pin", "Attribute", "Platform", "Kit"], rows[:30])
            if len(rows) > 30:
                lines.append(f"  ... and {len(rows) - 30} more")
        else:
            lines.append("  No pin limit (max_capacitance, max_transition, min_capacitance, max_fanout, minimum pulse")
            lines.append("  width) changed on a cell in use.")
        lines.append("")
        return lines

    def cell_ranking(self):
        uses = self.cell_uses

        def delay(name, corner):
            return self.corners[corner]["cells"][name]["stats"]["delay"]

        changed = [name for name in uses if any(delay(name, corner).changed_tables for corner in CELL_CORNERS)]
        ranked = sorted(changed, key=lambda name: (-sum(uses[name] * abs(delay(name, corner).mean_rel())
                                                        for corner in CELL_CORNERS), name))[:TOP_CELLS]
        lines = heading(f"Cells in use with the largest delay change (top {TOP_CELLS} by instances x mean change)")
        if len(changed) <= TOP_CELLS:
            lines += [f"  {len(changed)} cells in use have a changed delay table at some corner, and all are listed.", ""]
        headers = ["Cell", "Uses"]
        for corner in CELL_CORNERS:
            headers += [f"{corner.split('_')[0]} mean", f"{corner.split('_')[0]} worst"]
        rows = []
        for name in ranked:
            row = [name, uses[name]]
            for corner in CELL_CORNERS:
                row += [percent(delay(name, corner).mean_rel()), percent(delay(name, corner).worst_rel)]
            rows.append(row)
        lines += table(headers, rows)
        lines.append("")
        return lines

    def cell_structure(self):
        lines = heading("Cells, pins and arcs added or removed")
        rows = []
        for corner in CELL_CORNERS:
            result = self.corners[corner]
            for name in result["removed_cells"]:
                rows.append([corner, name, "cell removed", "yes" if name in self.cell_uses else "no"])
            for name in result["added_cells"]:
                rows.append([corner, name, "cell added", "no"])
            for name, compared in sorted(result["cells"].items()):
                used = "yes" if name in self.cell_uses else "no"
                for change in compared["changes"]:
                    if change.what in ("added", "removed") and change.name.split("(")[0] in STRUCTURE:
                        where = "/".join(item.label() for item in change.path[1:])
                        rows.append([corner, name, f"{change.what} {short((where + '/' if where else '') + change.name, 60)}", used])
                for path, old_size, new_size in compared["mismatched"]:
                    rows.append([corner, name, f"table size {old_size} -> {new_size} in {short(path[-1].label(), 40)}", used])
        self.summary["structure"] = len(rows)
        if rows:
            lines += table(["Corner", "Cell", "Change", "In use"], rows[:60])
            if len(rows) > 60:
                lines.append(f"  ... and {len(rows) - 60} more")
        else:
            lines.append("  No cell, pin, timing arc, power arc or leakage state was added or removed at any corner,")
            lines.append("  and every table kept its size.")
        lines.append("")
        return lines

    def cell_attributes(self):
        counted = {}
        for index, corner in enumerate(CELL_CORNERS):
            for name, compared in self.corners[corner]["cells"].items():
                for change in compared["changes"]:
                    if change.what not in ("attribute", "complex", "index") or change.name in SUMMARISED:
                        continue
                    entry = counted.setdefault((change.path[-1].kind, change.name),
                                               [[0] * len(CELL_CORNERS), set(), (change.old, change.new)])
                    entry[0][index] += 1
                    entry[1].add(name)
        rows = [[f"{kind}.{attr}", "/".join(map(str, places)), len(cells),
                 f"{short(shown(old), 30)} -> {short(shown(new), 30)}"]
                for (kind, attr), (places, cells, (old, new)) in sorted(counted.items())]
        lines = heading("Other attribute changes in the whole library")
        if rows:
            lines += table(["Attribute", "Places (slow/typ/fast)", "Cells", "First example, platform -> kit"], rows)
        else:
            lines.append("  None.")
        lines += ["", "  Leakage values, pin capacitances and table values are summarised above and not listed here.", ""]
        self.summary["attributes"] = counted
        return lines

    def lef(self):
        print("Comparing the LEF files", flush=True)
        lines = heading("Technology and cell LEF", "=")
        self.lef_results = {}
        for name in ("sg13g2_tech.lef", f"{CELL_LIBRARY}.lef"):
            self.lef_results[name] = compare_lef(*self.cell_views[name])
            lines += lef_section(name, self.lef_results[name])
        return lines

    def cell_gds(self):
        lines = heading("Cell GDS", "=")
        self.names = layer_names(self.layer_file)
        result = self.gds.get(None)
        if result is None:
            lines += [f"  {CELL_LIBRARY}.gds is identical in both releases.", ""]
        else:
            lines += gds_section(result, self.names) + [""]
        return lines

    def cell_netlists(self):
        lines = heading("Cell CDL and Verilog, cells in use", "=")
        used = set(self.cell_uses)
        self.netlists = {}
        for label, name, compare, unit in (("CDL", f"{CELL_LIBRARY}.cdl", compare_cdl, "subckts"),
                                           ("Verilog", f"{CELL_LIBRARY}.v", compare_verilog, "modules")):
            result = compare(*self.cell_views[name], used)
            self.netlists[label] = result
            lines.append(f"  {label}: {result['count'][0]} {unit} on the platform, {result['count'][1]} in the kit. "
                         f"{len(result['rows'])} of the {len(used)} cells in use differ beyond")
            lines.append("  names, number notation, statement order and comments.")
            notes = defaultdict(list)
            for cell, note in result["rows"]:
                notes[note].append(cell)
            for note, cells in sorted(notes.items()):
                lines.append(f"    {note} ({len(cells)}): {short(', '.join(cells), 160)}")
            lines.append("")
        return lines

    def srams(self):
        lines = heading("SRAM macros", "=")
        self.sram_facts = defaultdict(list)
        for macro in self.macros:
            lines += heading(macro)
            lines.append(f"  {self.macro_uses.get(macro, 0)} instances in the {len(self.layouts)} layouts.")
            lines += self.sram_limits(macro)
            if not self.platform_has[macro]:
                lines += ["  The flow platform has no copy of this macro (no Liberty, LEF, GDS, CDL or Verilog), so there",
                          "  is only the kit's release and nothing to compare.", ""]
                continue
            lines += self.sram_liberty(macro)
            for kind in ("LEF", "CDL", "Verilog", "GDS"):
                old, new = self.macro_views[macro][kind]
                if self.same[new]:
                    lines.append(f"  {kind}: identical.")
                    continue
                self.sram_facts[macro].append((kind, None))
                if kind == "LEF":
                    lines += lef_section(f"{macro}.lef", compare_lef(old, new), indent="  ")
                elif kind in ("CDL", "Verilog"):
                    result = (compare_cdl if kind == "CDL" else compare_verilog)(old, new)
                    lines.append(f"  {kind}: differs; " + (", ".join(f"{name} ({note})" for name, note in result["rows"][:6])
                                                          or "only in names, number notation, order or comments."))
                else:
                    result = self.gds[macro]
                    self.sram_facts[macro][-1] = ("GDS", result)
                    lines.append("  GDS: differs.")
                    lines += gds_section(result, self.names, indent="    ")
            lines.append("")
        return lines

    def sram_limits(self, macro):
        """List the kit's output load limits as its unit reads them."""
        texts = {}
        for corner in SRAM_CORNERS:
            library = self.liberty[self.macro_views[macro][corner][1]]
            unit = cap_unit(library)
            found = defaultdict(list)
            strings = []
            stack = [(library, ())]
            while stack:
                group, path = stack.pop()
                for name, value in group.attrs.items():
                    if "capacitance" in name and value.startswith('"'):
                        strings.append(f"{'/'.join(path)} {name}")
                if "max_capacitance" in group.attrs:
                    found[group.attrs["max_capacitance"]].append(group.label())
                stack += [(child, path + (child.label(),)) for child in group.groups]
            values = "; ".join(f"{cap_reading(value, unit)} on {', '.join(sorted(labels))}" for value, labels in sorted(found.items()))
            texts[corner] = f"{values or 'none'}" + (f"; string values: {', '.join(strings)}" if strings else "")
            self.sram_facts[macro].append(("limits", (corner, found, strings, unit)))
        if len(set(texts.values())) == 1:
            return [f"  The kit's max_capacitance at all three corners: {texts[SRAM_CORNERS[0]]}."]
        return [f"  The kit's max_capacitance at {corner}: {text}." for corner, text in texts.items()]

    def sram_liberty(self, macro):
        rows = []
        details = []
        for corner in SRAM_CORNERS:
            old, new = (self.liberty[path] for path in self.macro_views[macro][corner])
            templates = (templates_of(old), templates_of(new))
            changes = []
            tables = []
            walk(old, new, (new,), changes, tables, templates)
            stats = defaultdict(Stats)
            mismatched = []
            compare_tables(tables, stats, None, mismatched)
            unit = cap_unit(new)
            rows.append([corner, sum(1 for change in changes if change.what in ("attribute", "complex", "index")),
                         sum(1 for change in changes if change.what in ("added", "removed")),
                         "{} of {}".format(sum(item.changed_tables for item in stats.values()),
                                           sum(item.tables for item in stats.values())),
                         f"{len(old.notes)} / {len(new.notes)}"])
            for change in changes:
                where = "/".join(item.label() for item in change.path[1:] if item.kind != "cell") or "library"
                if change.what == "attribute" and "capacitance" in change.name:
                    details.append(f"{corner:15}  {where}  {change.name}: {cap_reading(change.old, unit)} -> "
                                   f"{cap_reading(change.new, unit)}")
                    self.sram_facts[macro].append(("capacitance", (corner, where, change.name, change.old, change.new, unit)))
                elif change.what in ("attribute", "complex", "index"):
                    details.append(f"{corner:15}  {where}  {change.name}: {short(shown(change.old), 40)} -> "
                                   f"{short(shown(change.new), 40)}")
                    self.sram_facts[macro].append(("attribute", (corner, where, change.name, change.old, change.new)))
                else:
                    details.append(f"{corner:15}  {where}  {change.what} {change.name}")
                    self.sram_facts[macro].append(("group", (corner, where, change.what, change.name)))
            for category, item in sorted(stats.items()):
                if item.changed_tables:
                    details.append(f"{corner:15}  {category} tables: {item.changed_tables} of {item.tables} changed, "
                                   f"mean {percent(item.mean_rel())}, worst point {percent(item.worst_rel)}")
                    self.sram_facts[macro].append(("tables", (corner, category, item)))
            for path, old_size, new_size in mismatched:
                details.append(f"{corner:15}  {path[-1].label()}  table size {old_size} -> {new_size}")
                self.sram_facts[macro].append(("group", (corner, path[-1].label(), "resized", "")))
        lines = ["  Liberty:", ""]
        lines += table(["Corner", "Attributes changed", "Groups added or removed", "Tables changed",
                        "Lines without ';' (platform / kit)"], rows, "    ")
        lines.append("")
        lines += [f"    {detail}" for detail in details[:40]]
        if len(details) > 40:
            lines.append(f"    ... and {len(details) - 40} more")
        if details:
            lines.append("")
        return lines

    def bearing(self):
        summary = self.summary
        facts = []
        slow = CELL_CORNERS[0]

        # Cells
        for category, label in (("delay", "Cell delay"), ("transition", "Output transition")):
            worst = max(CELL_CORNERS, key=lambda corner: abs(summary[(corner, category, "worst_delta")]))
            facts.append(f"{label} of the cells in use, weighted by instances: " + ", ".join(
                f"{percent(summary[(corner, category, 'mean_rel')])} at {corner}" for corner in CELL_CORNERS) +
                f"; the largest change at a table point is {picoseconds(summary[(worst, category, 'worst_delta')])} "
                f"({summary[(worst, category, 'worst_delta_cell')]}, {worst}); "
                f"{summary[(slow, category, 'tables')][0]} of {summary[(slow, category, 'tables')][1]} tables changed at {slow}.")
        changed = [summary[(corner, "constraint", "tables")] for corner in CELL_CORNERS]
        kinds = sorted({kind for key in summary if isinstance(key, tuple) and len(key) == 3 and key[1] == "type"
                        for kind in [key[2]]})
        if all(count == 0 for count, _ in changed):
            facts.append(f"Constraint tables of the cells in use ({', '.join(kinds)}): 0 of {changed[0][1]} changed at "
                         f"every corner.")
        else:
            parts = []
            for corner in CELL_CORNERS:
                for kind in ("setup", "hold"):
                    if (corner, "type", kind) in summary:
                        mean, worst, _, _ = summary[(corner, "type", kind)]
                        parts.append(f"{kind} {picoseconds(mean)} (worst {picoseconds(worst)}) at {corner}")
            facts.append("Constraint tables of the cells in use, weighted mean: " + ", ".join(parts) + ".")
        facts.append("Leakage of all placed cells: " + ", ".join(
            f"{old:.2f} -> {new:.2f} uW ({percent(new / old - 1.0) if old else '-'}) at {corner}"
            for corner, (old, new) in ((corner, summary[(corner, "leakage")]) for corner in CELL_CORNERS)) + ".")
        worst = max(CELL_CORNERS, key=lambda corner: abs(summary[(corner, "internal power", "worst_rel")]))
        facts.append("Internal power tables of the cells in use, weighted by instances: " + ", ".join(
            f"{percent(summary[(corner, 'internal power', 'mean_rel')])} at {corner}" for corner in CELL_CORNERS) +
            f"; the largest change at a table point is {percent(summary[(worst, 'internal power', 'worst_rel')])} "
            f"({summary[(worst, 'internal power', 'worst_rel_cell')]}, {worst}).")
        facts.append("Input pin capacitance, weighted: " + ", ".join(
            f"{percent(summary[(corner, 'pin capacitance', 'mean_rel')])} at {corner}" for corner in CELL_CORNERS) + ".")
        facts.append("Input pin capacitance ranges, weighted, which the timer reads for late paths (top) and early "
                     "paths (bottom): top " + ", ".join(
                         f"{percent(summary[(corner, 'capacitance range top', 'mean_rel')])} at {corner}"
                         for corner in CELL_CORNERS) + "; bottom " + ", ".join(
                         f"{percent(summary[(corner, 'capacitance range bottom', 'mean_rel')])} at {corner}"
                         for corner in CELL_CORNERS) + ".")
        attrs = self.corners[slow]["new_attrs"]
        facts.append(f"Library units and default limits: {summary['library changes']} changes "
                     f"(at {slow} default_max_capacitance {attrs.get('default_max_capacitance')}, default_max_transition "
                     f"{attrs.get('default_max_transition')}, default_max_fanout {attrs.get('default_max_fanout')}); "
                     f"{summary['pin limits']} pin limits of cells in use changed; {summary['structure']} cells, pins, "
                     f"arcs or table sizes were added, removed or changed.")
        rewritten = set()
        examples = []
        for (kind, attr), (places, cells, (old, new)) in sorted(summary["attributes"].items()):
            used = {cell for cell in cells if cell in self.cell_uses}
            if kind in ("ff", "latch") and used:
                rewritten |= used
                examples.append(f"{kind}.{attr} {shown(old)} -> {shown(new)}")
        if rewritten:
            facts.append(f"The flop and latch expressions of {len(rewritten)} cells in use are written anew "
                         f"({'; '.join(examples)}).")

        # Cell Verilog and CDL
        for label, result in self.netlists.items():
            reordered = [cell for cell, note in result["rows"] if "port order" in note or "pin order" in note]
            if reordered:
                count = sum(self.cell_uses[cell] for cell in reordered)
                facts.append(f"The kit's cell {label} declares the ports of {', '.join(reordered)} in another order; "
                             f"the layouts place {count} instances of them.")
            other = [cell for cell, note in result["rows"] if "ports changed" in note or "pins changed" in note
                     or "devices" in note or note in ("added", "removed")]
            if other:
                facts.append(f"The kit's cell {label} changes the ports or devices of {len(other)} cells in use "
                             f"({short(', '.join(other), 80)}).")

        # Technology rules against the layouts
        tech = self.lef_results["sg13g2_tech.lef"]
        for (kind, label), differences in tech["changed"]:
            if kind != "LAYER":
                continue
            routed = sum(layout["routed"].get(label, 0) for layout in self.layouts)
            for (context, keyword), before, after in differences:
                text = f"{label} {keyword} {'; '.join(before) or '(none)'} -> {short('; '.join(after), 60) or '(none)'}"
                if keyword == "PITCH":
                    steps = sorted({step for layout in self.layouts for step in layout["tracks"].get(label, [])})
                    text += (f" um, while the layouts' {label} tracks step "
                             f"{', '.join(f'{step:g}' for step in steps) or 'nowhere'} um")
                facts.append(f"{text}; the layouts' nets hold {routed} route statements on {label}.")
        for old_key, new_key, layers in tech["renamed"]:
            users = [via for layout in self.layouts for via in layout["vias"] if via["rule"] == old_key[1]]
            text = f"{old_key[0]} {old_key[1]} is not in the kit's technology LEF, whose {new_key[1]} covers the same layers; "
            if users and old_key[0] == "VIARULE":
                rule_old = via_rule(tech["old"][old_key])
                rule_new = via_rule(tech["new"][new_key])
                text += (f"{len(users)} via definitions in the layouts name {old_key[1]}, and their enclosures meet "
                         f"{new_key[1]}'s ({rule_text(rule_new)}) in {sum(via_meets(via, rule_new) for via in users)} "
                         f"of {len(users)} and {old_key[1]}'s ({rule_text(rule_old)}) in "
                         f"{sum(via_meets(via, rule_old) for via in users)} of {len(users)}.")
            else:
                text += f"no via definition in the layouts names {old_key[1]}."
            facts.append(text)
        cells = self.lef_results[f"{CELL_LIBRARY}.lef"]
        bus = sum(1 for key, entries in cells["new"].items() if key[0] == "MACRO"
                  for context, keyword, text in entries if keyword == "DIRECTION"
                  and re.search(r"[\[\]<>]", " ".join(context)))
        header = [f"{keyword} {'; '.join(before)} -> {'; '.join(after)}"
                  for (kind, _), differences in cells["changed"] if kind == "LIBRARY"
                  for (context, keyword), before, after in differences]
        macros_changed = sum(1 for (kind, _), _ in cells["changed"] if kind == "MACRO")
        result = self.gds.get(None)
        facts.append(f"Cell LEF: {', '.join(header) or 'header unchanged'}, and {bus} cell pins have a bus bit "
                     f"character in their name; {macros_changed} cell macros changed; the cell GDS "
                     f"{'is identical' if result is None else 'differs in ' + str(len(result['differ'])) + ' cells'}.")

        # SRAMs
        for macro in self.macros:
            uses = self.macro_uses.get(macro, 0)
            own = self.sram_facts[macro]
            if not self.platform_has[macro]:
                limits = [detail for kind, detail in own if kind == "limits"]
                values = sorted({cap_reading(value, unit) for _, found, _, unit in limits for value in found})
                strings = sum(len(strings) for _, _, strings, _ in limits)
                facts.append(f"{macro} ({uses} instances): the platform holds no copy, so the kit's views are the only "
                             f"release; its output max_capacitance reads {', '.join(values) or 'nothing'} at "
                             f"{len(limits)} corners, with {strings} string-valued capacitances.")
                continue
            own = [(kind, detail) for kind, detail in own if kind != "limits"]
            parts = []
            caps = [detail for kind, detail in own if kind == "capacitance"]
            if caps:
                corner, where, name, old, new, unit = caps[0]
                corners = len({detail[0] for detail in caps})
                old_value = number(old)
                parts.append(f"{where} {name} is now read as {number(new) * unit * 1e15:.3g} fF ({new} in the 1 pF "
                             f"unit) at {corners} corners, where the platform's "
                             f"{old}{' (a string)' if old and old.startswith(chr(34)) else ''} reads as "
                             f"{(old_value or 0.0) * unit * 1e15:.3g} fF")
            for kind, detail in own:
                if kind == "tables":
                    corner, category, item = detail
                    parts.append(f"{category} tables at {corner}: {item.changed_tables} of {item.tables} changed, "
                                 f"mean {percent(item.mean_rel())}")
                elif kind in ("attribute", "group"):
                    parts.append(f"{detail[1]} {detail[2]} changed at {detail[0]}")
                elif kind == "GDS":
                    layers = sorted({row[0] for _, rows, _ in detail["differ"] for row in rows},
                                    key=lambda item: tuple(map(int, item.split("/"))))
                    named = ", ".join(f"{layer} {self.names.get(layer, '')}".strip() for layer in layers)
                    area = sum(item[3] for item in detail["xor"])
                    count = len(detail["differ"])
                    parts.append(f"its GDS differs on {named} in {count} cell{'s' if count != 1 else ''}, and the XOR "
                                 f"of the flattened top cell covers {area:.1f} um2")
                elif kind in ("LEF", "CDL", "Verilog"):
                    parts.append(f"its {kind} differs")
            facts.append(f"{macro} ({uses} instances): " + ("; ".join(parts) if parts else "no difference") + ".")
        # Lead with the capacitance ranges, which move every late and early path
        facts.sort(key=lambda fact: not fact.startswith("Input pin capacitance ranges"))
        return heading("Differences that bear on a block like this one", "=") + [f"- {fact}" for fact in facts]


STRUCTURE = ("pin", "bus", "timing", "internal_power", "leakage_power", "ff", "latch", "statetable", "test_cell")
SUMMARISED = ("cell_leakage_power", "value", "capacitance", "rise_capacitance", "fall_capacitance")


def lef_section(name, result, indent=""):
    lines = [f"{indent}{name}: {result['blocks']} blocks (header, LAYER, VIA, VIARULE, SITE, MACRO and others), "
             f"{len(result['changed'])} changed, {len(result['added'])} added, {len(result['removed'])} removed.", ""]
    for kind, label in result["removed"]:
        lines.append(f"{indent}  {kind} {label}: removed")
    for kind, label in result["added"]:
        lines.append(f"{indent}  {kind} {label}: added")
    for old_key, new_key, layers in result["renamed"]:
        lines.append(f"{indent}  {old_key[0]} {old_key[1]} is gone and {new_key[1]} is new, over the same layers "
                     f"({' '.join(layers)}), so the two are compared below.")
    rows = []
    for (kind, label), differences in result["changed"][:25]:
        for (context, keyword), before, after in differences[:8]:
            old = "; ".join(before) if before else "(none)"
            new = "; ".join(after) if after else "(none)"
            if len(before) + len(after) > 4:
                old = f"{len(before)} statements"
                new = f"{len(after)} statements"
            rows.append([f"{kind} {label}".strip(), " / ".join(context + (keyword,)), short(old, 72), short(new, 72)])
        if len(differences) > 8:
            rows.append([f"{kind} {label}".strip(), f"... {len(differences) - 8} more statements", "", ""])
    if rows:
        if result["renamed"]:
            lines.append("")
        lines += table(["Block", "Statement", "Platform", "Kit"], rows, indent + "  ")
    if len(result["changed"]) > 25:
        lines.append(f"{indent}  ... and {len(result['changed']) - 25} more blocks changed")
    lines.append("")
    return lines


def gds_section(result, names, indent="  "):
    lines = [f"{indent}Cells: {result['cells'][0]} on the platform, {result['cells'][1]} in the kit; "
             f"top cells {', '.join(result['tops'][0])} and {', '.join(result['tops'][1])}."]
    if result["removed"]:
        lines.append(f"{indent}Removed cells: {', '.join(result['removed'][:20])}")
    if result["added"]:
        lines.append(f"{indent}Added cells: {', '.join(result['added'][:20])}")
    rows = []
    for cell, layers, instances in result["differ"]:
        for layer, old_count, new_count, old_area, new_area in layers:
            rows.append([cell, f"{layer} {names.get(layer, '')}".strip(), old_count, new_count,
                         f"{old_area:.3f}", f"{new_area:.3f}"])
        if instances:
            rows.append([cell, "instances", instances[0], instances[1], "", ""])
    lines.append(f"{indent}Cells whose own shapes or instances differ: {len(result['differ'])}")
    lines.append("")
    lines += table(["Cell", "Layer", "Shapes old", "Shapes new", "Area old (um2)", "Area new (um2)"], rows[:40], indent + "  ")
    if len(rows) > 40:
        lines.append(f"{indent}  ... and {len(rows) - 40} more")
    if result["xor"]:
        lines += ["", f"{indent}XOR of the flattened top cell on the layers that changed:", ""]
        lines += table(["Layer", "Shapes old", "Shapes new", "XOR area (um2)"],
                       [[f"{layer} {names.get(layer, '')}".strip(), old, new, f"{area:.3f}"]
                        for layer, old, new, area in result["xor"]], indent + "  ")
    if result["xor_skipped"]:
        lines.append(f"{indent}No XOR within {XOR_BUDGET:.0f} s on layers {', '.join(result['xor_skipped'])}.")
    return lines


def via_rule(entries):
    rule = {}
    for context, keyword, text in entries:
        if keyword == "ENCLOSURE" and context:
            rule[context[-1].split()[1]] = sorted(float(value) for value in text.split()[:2])
    return rule


def rule_text(rule):
    return ", ".join(f"{layer} {' '.join(f'{value:g}' for value in pair)}" for layer, pair in sorted(rule.items()))


def via_meets(via, rule):
    bottom, _, top = via["layers"]
    have = {bottom: sorted(via["enclosure"][:2]), top: sorted(via["enclosure"][2:])}
    for layer, need in rule.items():
        if layer not in have or have[layer][0] + 1e-9 < need[0] or have[layer][1] + 1e-9 < need[1]:
            return False
    return True


# Main

def main():
    parser = argparse.ArgumentParser(description="Compare the flow platform's copy of the kit's views with the kit's current release.")
    parser.add_argument("defs", nargs="+", metavar="DEF", help="layouts whose placed masters weight the comparison")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--macros", default=" ".join(MACROS), help="SRAM macros to compare, separated by spaces")
    parser.add_argument("--layouts", default="the layouts named on its command line",
                        help="words that name the layouts in the report's first line")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5), metavar="1-4")
    args = parser.parse_args()
    started = time.time()
    command = "python3 scripts/compare_views.py " + shlex.join(sys.argv[1:])
    try:
        comparison = Comparison(args)
        comparison.check()
        comparison.read()
        report = comparison.report(command)
    except ViewError as error:
        print(f"FAIL  compare_views: {error}", file=sys.stderr)
        return 1
    folder = os.path.dirname(args.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.out + ".new", "w") as stream:
        stream.write("\n".join(report) + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"Wrote {args.out} ({len(report)} lines) in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
