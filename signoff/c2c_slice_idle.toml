# Slice power with the links trained and idle
#
# The window of the workload run after the links are up and before the
# first vector, in the eight-slice host of the slice's bench (the vectors
# start at about 490 ns). Only the power check is run with this file.
include = "signoff/c2c_slice_common.toml"

[power]
workload = "test=workload"
from_ns = 150
to_ns = 480
