"""Writes the [power] sources of a sign-off configuration as a Tcl dict."""
import sys
import tomllib

with open(sys.argv[1], "rb") as file:
    config = tomllib.load(file)
sources = config["power"]["sources"]
print("set sources {}")
for net in ("VDD", "VSS"):
    if net not in sources or not sources[net]:
        sys.exit(f"no {net} sources in {sys.argv[1]}")
    points = " ".join("{%s %s %s}" % tuple(point) for point in sources[net])
    print(f"dict set sources {net} {{{points}}}")
