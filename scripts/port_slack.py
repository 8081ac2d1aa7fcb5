# ==============================================================================
# port_slack.py
# Worst port slack of each interface from a sign-off run
# ==============================================================================

import fnmatch
import sys

INTERFACES = [
    ("descriptor_in", "from", ["desc_valid", "desc_data[*]", "time_now[*]"]),
    ("descriptor_out", "to", ["desc_ready"]),
    ("release_in", "from", ["rel?_ready"]),
    ("release_out", "to", ["rel?_valid", "rel?_data[*]"]),
    ("drop_out", "to", ["drop_valid", "drop_pointer[*]"]),
    ("ring_in", "from", ["ring_in_valid", "ring_in_data[*]"]),
    ("ring_out", "to", ["ring_out_valid", "ring_out_data[*]"]),
]

if len(sys.argv) not in (2, 3):
    sys.exit("usage: port_slack.py SIGNOFF_RUN_FOLDER [MODE]")
run = sys.argv[1]
mode = sys.argv[2] if len(sys.argv) == 3 else "func"


def matches(name, patterns):
    # Bus bits are matched as plain text, so the brackets are escaped
    return any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns)


# The sign-off keeps the worst path of each endpoint, so an input is seen
# only where its path is the worst at that endpoint.
for corner, check in (("SS", "setup"), ("FF", "hold")):
    worst = {}
    with open(f"{run}/timing/{mode}/{corner}/sta.tsv") as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2].split()[-1] != check:
                continue
            slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
            for interface, side, patterns in INTERFACES:
                if not matches(startpoint if side == "from" else endpoint, patterns):
                    continue
                if interface not in worst or slack < worst[interface][0]:
                    worst[interface] = (slack, startpoint, endpoint)
    for interface, _, _ in INTERFACES:
        if interface not in worst:
            sys.exit(f"port_slack: no {check} path of {interface} at {corner}")
        slack, startpoint, endpoint = worst[interface]
        print(f"PORT {interface:14s} {corner} {check:5s} {slack * 1000:9.1f} ps  {startpoint} -> {endpoint}")
