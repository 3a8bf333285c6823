import re
import sys

source, pin, target = sys.argv[1:4]
text = open(source).read()
start = text.index(f'pin("{pin}")')
first = text.index("timing()", start)
depth = 0
for end in range(text.index("{", first), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
open(target, "w").write(text[:first] + text[end + 1:])
print(f"{target}: first timing group of {pin} taken out")
