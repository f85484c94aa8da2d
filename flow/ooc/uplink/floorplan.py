# The full design's floorplan script is run unchanged on the engine alone. It counts the antennas by the chain
# cells, which are absent here, so the count comes from the run, and of its stale rule check only the
# uplink's own prefix is kept, because every other unit's rule matches nothing out of context.
import json
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import floorplan_regions as plan

uplink_antennas = int(os.environ["UPLINK_ANTENNAS"])
full_assign = plan.assign
full_stale_rules = plan.stale_rules
plan.assign = lambda netlist, _, **options: full_assign(netlist, uplink_antennas, **options)
plan.stale_rules = lambda names: [prefix for prefix in full_stale_rules(names) if prefix == "uplink."]

with open("flow/floorplan.py") as handle:
    exec(compile(handle.read(), "flow/floorplan.py", "exec"))

# the placement check reads the antenna count from the record
if "PLACEMENT_OUT" in os.environ:
    record = os.path.join(os.path.dirname(os.environ["PLACEMENT_OUT"]) or ".", "regions.json")
    with open(record) as handle:
        content = json.load(handle)
    content["antennas"] = uplink_antennas
    with open(record, "w") as handle:
        json.dump(content, handle, indent=1)
