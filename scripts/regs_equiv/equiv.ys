# Sequential equivalence of the register block before and after the counters' rewrite (run
# record 13). gold.sv and gate.sv are the two versions with their modules renamed; the clock
# gate is modelled as a wire, so the next states are compared at every edge, gate open or
# closed, which is stronger than the design needs (both use the same gate enables).
read_slang gold.sv gate.sv clock_gate_model.sv --top gold_regs --top gate_regs
proc
setattr -mod -unset top gold_regs gate_regs
flatten
opt_clean
equiv_make gold_regs gate_regs equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
