import re
import sys


def drop_output(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{port} is not a port of the top module")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # the output becomes a wire that its drivers still load
    declaration = re.compile(r"\boutput\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    wire = re.compile(r"\bwire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
    if wire.search(text):
        text, count = declaration.subn("", text, count=1)
    else:
        text, count = declaration.subn(lambda match: f"wire {match.group(1)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port} found")
    return text


if __name__ == "__main__":
    sys.stdout.write(drop_output(sys.stdin.read(), sys.argv[1]))
