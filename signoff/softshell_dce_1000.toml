# The 1.0 GHz bin of the same layout: run with FUNC_PERIOD_PS=1000, so that the constraints and the
# workload's clock agree on 1,000 ps.
include = "signoff/softshell_dce.toml"
name = "softshell_dce_1000"

[power]
workload = "test=workload +period_ns=1.0"
