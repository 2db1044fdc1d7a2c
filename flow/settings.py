import pathlib
import re

LINE = re.compile(r"^set\s+(\w+)\s+(\{[^{}]*(?:\{[^{}]*\}[^{}]*)*\}|\S+)\s*(?:;#.*)?$")


def read(path):
    """Settings of a flow file that holds only comments and 'set NAME VALUE' lines."""
    values = {}
    for number, text in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        match = LINE.match(text)
        if not match:
            raise ValueError(f"{path}:{number}: not a plain setting: {text}")
        name, value = match.groups()
        if value.startswith("{"):
            value = value[1:-1]
        values[name] = value
    return values


def number(values, name):
    return float(values[name])
