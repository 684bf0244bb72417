# a random-fill shift through all chains, in shift
[power]
mode = "shift"
workload = "test=shift +period_ns=20"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
