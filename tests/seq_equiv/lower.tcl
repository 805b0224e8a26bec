# RTL to Yosys gate cells for the sequential proof, read with yosys -c
yosys -import

# Inputs
foreach library $::env(SEQ_EQUIV_LIBERTY) {
  read_liberty -lib $library
}
read_slang --ignore-assertions --top $::env(SEQ_EQUIV_TOP) {*}$::env(SEQ_EQUIV_FILES)
hierarchy -top $::env(SEQ_EQUIV_TOP)

# Elaboration to gates
yosys proc
flatten
memory
techmap

# Yosys fills out-of-range selects and shifts with x, which the checker refuses on a gate input, so
# they are tied low. The candidate is then one refinement of its RTL, and the golden's x stay free.
setundef -zero
delete -port $::env(SEQ_EQUIV_TOP)/scan_out
opt_clean
stat
write_verilog -noattr -noexpr $::env(SEQ_EQUIV_NETLIST)
