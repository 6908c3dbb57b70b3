# Sign-off of the hardened link slice
#
# Power, and the static drop at that power, are judged while vectors stream
# both ways at the sustained rate of one every 11 cycles: the window of the
# workload run from the first vector released on the receive stream to the
# last vector taken on the transmit stream (make duty, window B).
include = "signoff/c2c_slice_common.toml"

[power]
workload = "test=workload"
from_ns = 582.4
to_ns = 851.6
