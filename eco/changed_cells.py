#!/usr/bin/env python3

import sys

from disturbance import classify, read_components

# names of the cells that the rounds touched, one a line, for the layout picture
base = read_components(sys.argv[1])
final = read_components(sys.argv[2])
classes = classify(base, final)
names = sorted(set().union(*(names for kind, names in classes.items() if kind != "removed")))
with open(sys.argv[3], "w") as file:
    file.writelines(f"{name}\n" for name in names)
print(f"{len(names)} cells touched, written to {sys.argv[3]}")
