# Power over the steady tiles of the workload alone, at 909 ps: from the first output beat of the third
# tile to that of the eighth, the five intervals over which the bench measures the tile rate. The times
# come from make tile-window and hold for the frozen RTL and the locked bench.
include = "signoff/softshell_dce.toml"
name = "softshell_dce_steady"

[power]
from_ns = 12195.365
to_ns = 30932.265
