# ==============================================================================
# selector_slack.py
# Worst release selector endpoints of a sign-off run
# ==============================================================================

import sys

GROUPS = 4

if len(sys.argv) != 2:
    sys.exit("usage: selector_slack.py SIGNOFF_RUN_FOLDER")
run = sys.argv[1]

print(f"{'corner':6s} {'group':5s} {'check':5s} {'slack ps':>9s}  path")
for corner in ("SS", "FF"):
    worst = {}
    with open(f"{run}/timing/func/{corner}/sta.tsv") as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            check, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
            for group in range(GROUPS):
                if not endpoint.startswith(f"g_group[{group}].u_release_group.u_selector."):
                    continue
                key = (group, check)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, startpoint, endpoint)
    if len(worst) != 2 * GROUPS:
        sys.exit(f"selector_slack: {corner} lacks setup or hold endpoints of some selector")
    for (group, check), (slack, startpoint, endpoint) in sorted(worst.items()):
        print(f"{corner:6s} {group:5d} {check:5s} {slack * 1000:9.1f}  {startpoint} -> {endpoint}")
