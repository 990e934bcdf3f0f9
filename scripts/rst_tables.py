# Page reading for the hand-off checks
"""Read the sections and list-tables of a reStructuredText page."""

import re

HEADING = re.compile(r"^(=+|-+|~+)$")


def sections(text):
    """Return each section's title and body, the body up to the next heading."""
    lines = text.splitlines()
    found = {}
    title, body = "", []
    for index, line in enumerate(lines):
        if HEADING.match(line) and index > 0 and lines[index - 1].strip() and len(line) >= len(lines[index - 1].strip()):
            if body:
                body.pop()
            found[title] = "\n".join(body)
            title, body = lines[index - 1].strip(), []
            continue
        body.append(line)
    found[title] = "\n".join(body)
    return found


def list_tables(text):
    """Return every list-table as its caption and rows, each row a list of cell texts."""
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.startswith(".. list-table::"):
            index += 1
            continue
        caption = line[len(".. list-table::"):].strip()
        rows = []
        index += 1
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith("   ")):
            stripped = lines[index].strip()
            if stripped.startswith("* - "):
                rows.append([stripped[4:]])
            elif stripped.startswith("- ") and rows:
                rows[-1].append(stripped[2:])
            elif stripped == "-" and rows:
                rows[-1].append("")
            elif stripped and rows and not stripped.startswith(":"):
                rows[-1][-1] = (rows[-1][-1] + " " + stripped).strip()
            index += 1
        tables.append((caption, rows))
    return tables


def flat(text):
    """Join a paragraph's lines, so that a sentence can be matched across them."""
    return re.sub(r"\s+", " ", text)
