# release 1.0's floorplan check, held to release 1.3's outline
# The outline line and the check that names it are replaced in the text of
# release 1.0's check, which is otherwise run as it stands; a text that no
# longer holds them exactly once fails.
import sys

SOURCE = "flow/check_floorplan.py"
OUTLINE = (2789.64, 1394.82)
REPLACED = {
    "OUTLINE = (2933.28, 1466.64)": f"OUTLINE = {OUTLINE}",
    '"die at the outline of the RTL freeze"': '"die at release 1.3\'s outline"',
}

text = open(SOURCE).read()
for old, new in REPLACED.items():
    if text.count(old) != 1:
        print(f"FAIL {SOURCE} holds {old!r} {text.count(old)} times, not once")
        sys.exit(2)
    text = text.replace(old, new)
sys.argv[0] = SOURCE
exec(compile(text, SOURCE, "exec"))
