#!/usr/bin/env python3
# Icarus copy of the design
"""Copy sources for Icarus 13, rewriting what it cannot compile."""

import os
import re
import sys

TIMESCALE = "`timescale 1ns / 1ps "


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def split_top_level(text, separator=","):
    """Split at separators outside brackets, braces and parentheses."""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def closing_brace(text, start):
    """Index of the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced brace")


def range_width(bounds):
    high, low = (int(value) for value in bounds.split(":"))
    return abs(high - low) + 1


class Types:
    """Widths of the packed structs and enums of every source."""

    def __init__(self, texts):
        self.enums = {}
        self.structs = {}
        for text in texts:
            for match in re.finditer(r"typedef\s+enum\s+logic\s*\[(\d+:\d+)\]\s*\{[^}]*\}\s*(\w+)\s*;", text):
                self.enums[match.group(2)] = range_width(match.group(1))
            for match in re.finditer(r"typedef\s+struct\s+packed\s*\{([^}]*)\}\s*(\w+)\s*;", text):
                fields = []
                for declaration in match.group(1).split(";"):
                    declaration = re.sub(r"//.*", "", declaration).strip()
                    if not declaration:
                        continue
                    field = re.fullmatch(r"(\w+)\s*((?:\[[^\]]*\]\s*)*)(\w+)", declaration)
                    if field is None:
                        fields.append((declaration, None, []))
                        continue
                    kind, dimensions, name = field.groups()
                    fields.append((name, kind, re.findall(r"\[([^\]]*)\]", dimensions)))
                self.structs[match.group(2)] = fields

    def width(self, kind, dimensions):
        if kind in ("logic", "bit"):
            width = 1
        elif kind in self.enums:
            width = self.enums[kind]
        elif kind in self.structs:
            width = sum(self.width(field_kind, field_dimensions)
                        for _, field_kind, field_dimensions in self.structs[kind])
        else:
            raise ValueError(f"unknown field type {kind}")
        for bounds in dimensions:
            if not re.fullmatch(r"\d+:\d+", bounds):
                raise ValueError(f"field bounds [{bounds}] are not numbers")
            width *= range_width(bounds)
        return width

    def struct_for(self, keys):
        for name, fields in self.structs.items():
            if [field for field, _, _ in fields] == keys:
                return name, [(field, self.width(kind, dimensions)) for field, kind, dimensions in fields]
        return None, None


def rewrite_named_patterns(path, text, types, notes):
    """'{a: x, b: y} of a packed struct becomes {Wa'(x), Wb'(y)}."""
    output = []
    position = 0
    for match in re.finditer(r"'\{\s*(\w+)\s*:", text):
        if match.start() < position or match.group(1) == "default":
            continue
        end = closing_brace(text, match.start() + 1)
        items = split_top_level(text[match.start() + 2:end])
        pairs = [item.split(":", 1) for item in items]
        keys = [key.strip() for key, _ in pairs]
        name, fields = types.struct_for(keys)
        if name is None:
            raise ValueError(f"{path}:{line_of(text, match.start())}: no packed struct has the fields {keys}")
        values = [f"{width}'({value.strip()})" for (_, value), (_, width) in zip(pairs, fields)]
        newlines = text.count("\n", match.start(), end + 1)
        output.append(text[position:match.start()])
        output.append("{" + ", ".join(values) + "}" + "\n" * newlines)
        notes.append(f"{path}:{line_of(text, match.start())}: named pattern of {name} as a concatenation of "
                     f"size casts in field order")
        position = end + 1
    output.append(text[position:])
    return "".join(output)


def rewrite_default_patterns(path, text, notes):
    """NAME <= '{default: V}; on an unpacked array becomes a loop."""
    def replace(match):
        indent, name, operator, value = match.groups()
        declaration = re.search(r"\b" + name + r"\s*\[(\d+)\]\s*;", text)
        if declaration is None:
            raise ValueError(f"{path}: no unpacked declaration of {name}")
        notes.append(f"{path}:{line_of(text, match.start())}: '{{default: {value}}} on {name} as a loop "
                     f"over its {declaration.group(1)} entries")
        return (f"{indent}for (int index = 0; index < {declaration.group(1)}; index++) "
                f"{name}[index] {operator} {value};")
    return re.sub(r"^(\s*)(\w+)\s*(<=|=)\s*'\{\s*default\s*:\s*([^}]+?)\s*\}\s*;", replace, text,
                  flags=re.MULTILINE)


def rewrite_call_selects(path, text, notes):
    """F(args)[k] becomes 1'(F(args) >> k)."""
    def replace(match):
        notes.append(f"{path}:{line_of(text, match.start())}: bit {match.group(3)} of {match.group(1)}() "
                     f"as a shift and a size cast")
        return f"1'({match.group(1)}({match.group(2)}) >> {match.group(3)})"
    return re.sub(r"\b(\w+)\(([^()]*)\)\[(\d+)\]", replace, text)


def rewrite_packed_parameters(path, text, notes):
    """A two-dimensional packed localparam becomes one vector, and each
    single index of it a part select. The constant function that gives its
    value is flattened the same way, because Icarus cannot index both
    dimensions of a packed variable in a constant function."""
    pattern = re.compile(r"localparam\s+logic\s*\[(\d+):0\]\s*\[(\d+):0\]\s*(\w+)\s*=\s*(\w+)\(\)\s*;")
    for match in list(pattern.finditer(text)):
        rows, width, name, builder = int(match.group(1)) + 1, int(match.group(2)) + 1, match.group(3), match.group(4)
        packed = r"logic\s*\[" + match.group(1) + r":0\]\s*\[" + match.group(2) + r":0\]"
        flat = f"logic [{rows * width - 1}:0]"
        text = text.replace(match.group(0), f"localparam {flat} {name} = {builder}();", 1)
        uses = re.compile(r"\b" + name + r"\[([^\]\[]+)\]")
        count = len(uses.findall(text))
        text = uses.sub(lambda use: f"{name}[({use.group(1)}) * {width} +: {width}]", text)
        notes.append(f"{path}:{line_of(text, match.start())}: packed localparam {name} as a "
                     f"{rows * width}-bit vector, {count} index uses as part selects")

        function = re.search(r"function\s+automatic\s+" + packed + r"\s+" + builder + r"\b.*?endfunction",
                             text, flags=re.DOTALL)
        if function is None:
            raise ValueError(f"{path}: no function {builder} of the type of {name}")
        body = function.group(0)
        locals_ = re.findall(packed + r"\s+(\w+)\s*;", body)
        body = re.sub(packed, flat, body)
        for local in locals_:
            body = re.sub(r"\b" + local + r"\[([^\]\[]+)\]\[([^\]\[]+)\]",
                          lambda use: f"{local}[({use.group(1)}) * {width} + ({use.group(2)})]", body)
        text = text[:function.start()] + body + text[function.end():]
        notes.append(f"{path}:{line_of(text, function.start())}: constant function {builder} on the "
                     f"{rows * width}-bit vector, double indexes of {', '.join(locals_)} as bit offsets")
    return text


def constants_of(texts):
    """Integer localparams that evaluate from literals and each other."""
    values = {}
    for text in texts:
        for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
            expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda name: str(values.get(name.group(0), name.group(0))),
                                match.group(2))
            if re.fullmatch(r"[\d\s()+\-*/]+", expression):
                values[match.group(1)] = int(eval(expression.replace("/", "//")))
    return values


def evaluate(expression, constants):
    expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda name: str(constants.get(name.group(0), "?")), expression)
    if not re.fullmatch(r"[\d\s()+\-*/]+", expression):
        return None
    return int(eval(expression.replace("/", "//")))


def rewrite_variable_selects(path, text, types, constants, notes):
    """A variable index into a multidimensional packed array, followed by
    more selects or a member, is read as a shift of the whole vector with a
    size cast, and written through a case on the first index."""
    local_constants = dict(constants)
    local_constants.update(constants_of([text]))

    # A genvar is a constant, unless a procedural loop reuses its name.
    genvars = set(re.findall(r"\bgenvar\s+(\w+)", text)) - set(re.findall(r"\bint\s+(\w+)", text))

    arrays = {}
    for match in re.finditer(r"(?:\blogic|\bbit|\b(\w+_t))\s*((?:\[[^\]\[]+\]\s*)+)(\w+)\s*[;,)]", text):
        kind, dimensions, name = match.groups()
        bounds = []
        for dimension in re.findall(r"\[([^\]\[]+)\]", dimensions):
            if ":" not in dimension:
                bounds = None
                break
            high, low = (evaluate(part, local_constants) for part in dimension.split(":"))
            if high is None or low is None or high < low:
                bounds = None
                break
            bounds.append((high, low))
        if not bounds:
            continue
        fields = None
        if kind is not None:
            if kind not in types.structs:
                continue
            try:
                _, fields = types.struct_for([field for field, _, _ in types.structs[kind]])
            except ValueError:
                continue
        if len(bounds) + (fields is not None) >= 2:
            arrays[name] = (bounds, fields)

    def selects_at(position):
        selects = []
        while True:
            while position < len(text) and text[position] in " \t":
                position += 1
            if position < len(text) and text[position] == "[":
                end = closing_brace(text, position)
                selects.append(("index", text[position + 1:end]))
                position = end + 1
            elif position < len(text) and text[position] == "." and re.match(r"\.\w", text[position:]):
                member = re.match(r"\.(\w+)", text[position:]).group(1)
                selects.append(("member", member))
                position += 1 + len(member)
            else:
                return selects, position

    def is_variable(expression):
        names = set(re.findall(r"\b[A-Za-z_]\w*\b", expression))
        return bool(names - genvars - set(local_constants))

    output = []
    position = 0
    pattern = re.compile(r"(?<![.\w'])(" + "|".join(map(re.escape, arrays)) + r")\b") if arrays else None
    while pattern is not None:
        match = pattern.search(text, position)
        if match is None:
            break
        name = match.group(1)
        selects, end = selects_at(match.end())
        indexes = [value for kind, value in selects if kind == "index"]
        connection = re.search(r"\.\w+\s*\(\s*$", text[max(0, match.start() - 80):match.start()])
        if len(selects) < 2 or connection or not any(is_variable(value) for value in indexes):
            output.append(text[position:end])
            position = end
            continue
        bounds, fields = arrays[name]
        element = sum(width for _, width in fields) if fields else 1
        strides = []
        for level in range(len(bounds)):
            stride = element
            for high, low in bounds[level + 1:]:
                stride *= high - low + 1
            strides.append(stride)

        terms = []
        width = strides[0] * (bounds[0][0] - bounds[0][1] + 1)
        level = 0
        supported = True
        for kind, value in selects:
            if kind == "index" and level < len(bounds):
                high, low = bounds[level]
                if "+:" in value or "-:" in value:
                    supported = False
                    break
                if len(split_top_level(value, ":")) == 2:
                    top, bottom = (evaluate(part, local_constants) for part in split_top_level(value, ":"))
                    if top is None or bottom is None:
                        supported = False
                        break
                    terms.append(str((bottom - low) * strides[level]))
                    width = (top - bottom + 1) * strides[level]
                else:
                    offset = f"(({value}) - {low})" if low else f"({value})"
                    terms.append(f"{offset} * {strides[level]}" if strides[level] != 1 else offset)
                    width = strides[level]
                level += 1
            elif kind == "member" and fields and level == len(bounds):
                names = [field for field, _ in fields]
                if value not in names:
                    supported = False
                    break
                index = names.index(value)
                terms.append(str(sum(field_width for _, field_width in fields[index + 1:])))
                width = fields[index][1]
                level += 1
            else:
                supported = False
                break
        if not supported:
            output.append(text[position:end])
            position = end
            continue

        after = text[end:end + 3]
        line = line_of(text, match.start())
        if re.match(r"\s*<=|\s*=(?!=)", after):
            # unroll a write on the first index
            first = indexes[0]
            high, low = bounds[0]
            statement_end = text.index(";", end)
            statement = text[end:statement_end + 1]
            rest = text[match.end():end]
            rest = rest[rest.index("]") + 1:]
            items = " ".join(f"{value}: {name}[{value}]{rest}{statement}" for value in range(low, high + 1))
            output.append(text[position:match.start()])
            output.append(f"case ({first}) {items} default: ; endcase")
            notes.append(f"{path}:{line}: write to {text[match.start():end].strip()} as a case on its first index")
            position = statement_end + 1
        else:
            output.append(text[position:match.start()])
            output.append(f"{width}'({name} >> ({' + '.join(terms)}))")
            notes.append(f"{path}:{line}: read of {text[match.start():end].strip()} as a shift and a size cast")
            position = end
    output.append(text[position:])
    return "".join(output)


def rewrite_enum_conditionals(path, text, notes):
    """A conditional between two constants of an enum, assigned to a
    variable of that enum, takes a cast to the enum."""
    enums = {}
    for match in re.finditer(r"typedef\s+enum\s+logic\s*\[[^\]]+\]\s*\{([^}]*)\}\s*(\w+)\s*;", text):
        for member in re.findall(r"\b([A-Z_][A-Z0-9_]*)\b", match.group(1)):
            enums[member] = match.group(2)

    def replace(match):
        target, condition, first, second = match.groups()
        kind = enums.get(first)
        declared = re.search(r"\b" + str(kind) + r"\s+" + target + r"\s*;", text)
        if kind is None or enums.get(second) != kind or declared is None:
            return match.group(0)
        notes.append(f"{path}:{line_of(text, match.start())}: conditional of {kind} constants into {target} "
                     f"with a cast to {kind}")
        return f"{target} <= {kind}'({condition} ? {first} : {second});"
    return re.sub(r"\b(\w+)\s*<=\s*([^?;<]+?)\s*\?\s*([A-Z_][A-Z0-9_]*)\s*:\s*([A-Z_][A-Z0-9_]*)\s*;",
                  replace, text)


def rewrite_array_parameters(path, text, notes):
    """localparam T NAME [N] = '{a, b, ...}; becomes a chain of conditionals
    on the index wherever NAME[i] is used."""
    pattern = re.compile(r"^(\s*)localparam\s+(\w+)\s+(\w+)\s*\[(\d+)\]\s*=\s*'\{", re.MULTILINE)
    while True:
        match = pattern.search(text)
        if match is None:
            return text
        open_brace = match.end() - 1
        end = closing_brace(text, open_brace)
        semicolon = text.index(";", end)
        values = [value.strip() for value in split_top_level(text[open_brace + 1:end])]
        kind, name = match.group(2), match.group(3)
        if len(values) != int(match.group(4)):
            raise ValueError(f"{path}: {name} has {len(values)} values for {match.group(4)} entries")
        newlines = text.count("\n", match.start(), semicolon)
        text = text[:match.start()] + match.group(1) + "\n" * newlines + text[semicolon + 1:]
        uses = re.compile(r"\b" + name + r"\[(\w+)\]")

        def select(use):
            index = use.group(1)
            chain = f"{kind}'({values[-1]})"
            for position in range(len(values) - 2, -1, -1):
                chain = f"({index} == {position} ? {kind}'({values[position]}) : {chain})"
            return chain
        count = len(uses.findall(text))
        text = uses.sub(select, text)
        notes.append(f"{path}:{line_of(text, match.start())}: unpacked localparam {name} as a conditional "
                     f"on the index at {count} uses")


def rewrite_forked_delays(path, text, notes):
    """A forked blocking assignment after a delay, with an automatic copy of
    the value, becomes a delayed nonblocking assignment, which also keeps
    every change."""
    pattern = re.compile(r"always\s+@\((\w+)\)\s+begin\s+fork\s+automatic\s+reg\s+(\w+)\s*=\s*(\w+)\s*;\s*"
                         r"begin\s+#\(([^;]*)\)\s*(\w+)\s*=\s*\2\s*;\s*end\s+join_none\s+end")

    def replace(match):
        event, _, source, delay, target = match.groups()
        notes.append(f"{path}:{line_of(text, match.start())}: forked delay on {target} as a delayed "
                     f"nonblocking assignment")
        newlines = match.group(0).count("\n")
        return f"always @({event}) {target} <= #({delay}) {source};" + "\n" * newlines
    return pattern.sub(replace, text)


def main():
    if len(sys.argv) < 3:
        print("usage: icarus_copy.py OUTPUT_FOLDER SOURCE...")
        print("Each rewrite keeps its file's line count and is printed. The copies keep their")
        print("relative paths, and OUTPUT_FOLDER/files.txt lists them in the order given.")
        return 2
    folder, sources = sys.argv[1], sys.argv[2:]
    texts = {}
    for path in sources:
        with open(path) as handle:
            texts[path] = handle.read()

    try:
        types = Types(texts.values())
        constants = constants_of(texts.values())
        notes = []
        copies = []
        for path in sources:
            text = texts[path]
            text = rewrite_named_patterns(path, text, types, notes)
            text = rewrite_default_patterns(path, text, notes)
            text = rewrite_call_selects(path, text, notes)
            text = rewrite_packed_parameters(path, text, notes)
            text = rewrite_variable_selects(path, text, types, constants, notes)
            text = rewrite_enum_conditionals(path, text, notes)
            text = rewrite_array_parameters(path, text, notes)
            text = rewrite_forked_delays(path, text, notes)

            # Give every module without its own time unit 1 ns, on the
            # first line, so that line numbers stay those of the source.
            if "`timescale" not in text:
                text = TIMESCALE + text
            copy = os.path.join(folder, path)
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            with open(copy, "w") as handle:
                handle.write(text)
            copies.append(copy)
    except (ValueError, OSError) as error:
        print(f"icarus_copy: FAIL, {error}")
        return 1

    for note in notes:
        print(f"icarus_copy: {note}")
    with open(os.path.join(folder, "files.txt"), "w") as handle:
        handle.write("\n".join(copies) + "\n")
    print(f"icarus_copy: {len(copies)} files, {len(notes)} rewrites")
    return 0


if __name__ == "__main__":
    sys.exit(main())
