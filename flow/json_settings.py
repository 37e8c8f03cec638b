#!/usr/bin/env python3
"""Copy a netlist for nextpnr with settings added to its top module; usage:
json_settings.py IN.json OUT.json KEY=VALUE...

nextpnr reads the top module's "settings" as if they had been given on its command line. Router2's
weights (router2/estimateWeight and the like) have no command-line option, so this is the way to
set them."""
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    netlist = json.load(open(sys.argv[1]))
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
    if len(tops) != 1:
        sys.exit("json_settings: %d top modules in %s" % (len(tops), sys.argv[1]))
    settings = tops[0].setdefault("settings", {})
    for item in sys.argv[3:]:
        if "=" not in item:
            sys.exit("json_settings: not KEY=VALUE: %s" % item)
        key, value = item.split("=", 1)
        settings[key] = value
    json.dump(netlist, open(sys.argv[2], "w"))


if __name__ == "__main__":
    main()
