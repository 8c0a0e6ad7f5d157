import sys

# the checks that fail at the end of a counterexample trace
scopes = []
names = {}
values = {}
step = None
with open(sys.argv[1]) as trace:
    for line in trace:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and len(scopes) > 1 and scopes[1] == "check":
            names[words[3]] = ".".join(scopes[2:] + [words[4]])
        elif words[0].startswith("#"):
            step = words[0][1:]
        elif words[0][0] in "01" and words[0][1:] in names:
            values[words[0][1:]] = words[0][0]
        elif words[0][0] == "b" and len(words) == 2 and words[1] in names:
            values[words[1]] = words[0][-1]

if not names:
    sys.exit("no checks in %s" % sys.argv[1])
failed = sorted(names[code] for code, value in values.items() if value == "0")
if not failed:
    sys.exit("no failed check at the end of %s" % sys.argv[1])
print("failed in step %s: %s" % (sys.argv[2], ", ".join(failed)))
