include = "signoff/kankan_corr.toml"

# Power and static drop in memory BIST
# All seven macros run every cycle in bist, so the activity is counted only
# from bist_start to the first rise of bist_done in the bench's BIST run.
[power]
mode = "bist"
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
