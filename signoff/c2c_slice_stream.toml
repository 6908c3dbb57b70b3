# Slice power while vectors stream both ways
#
# The window of the workload run from the first vector released on the
# receive stream to the last vector taken on the transmit stream, one
# every 11 cycles each way (make duty, window B). Only the power check is
# run with this file.
include = "signoff/c2c_slice.toml"

[power]
workload = "test=workload"
from_ns = 582.4
to_ns = 851.6
