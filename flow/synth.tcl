yosys -import

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set cell_lib $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$::env(SLOW_CORNER).lib
set sram_lib $::env(KIT_DIR)/$::env(SRAM_NAME).lib

set dont_use {}
foreach cell [concat $::env(DONT_USE) $::env(SYNTH_DONT_USE)] {
    lappend dont_use -dont_use $cell
}

# CELLS AND MACROS AS BLACK BOXES
read_liberty -lib -overwrite $cell_lib
read_liberty -lib -overwrite $sram_lib

# READ RTL
set slang_args [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach dir $::env(RTL_INCLUDES) {
    lappend slang_args -I$dir
}
foreach define $::env(RTL_DEFINES) {
    lappend slang_args -D$define
}

# A parameter value for the size sweep; empty keeps the RTL default
if {[info exists ::env(FRAG_ENTRIES)] && $::env(FRAG_ENTRIES) ne ""} {
    lappend slang_args -G FRAG_ENTRIES=$::env(FRAG_ENTRIES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Every unit keeps its boundary, so cells carry the instance path of their unit and
# optimisation stays inside it.
keep_hierarchy

# COARSE AND FINE
synth -top $top -flatten -noabc -booth -extra-map +/choices/sklansky.v -run :fine
synth -top $top -flatten -noabc -booth -extra-map +/choices/sklansky.v -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Flops keep the names of their RTL registers, which eases equivalence checking.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# LOGIC MAPPING
# The gap estimators' products and the deskew's reference arithmetic need the delay script.
# Every other unit has several nanoseconds to spare before wires, so ABC's own script,
# which recovers area under the same delay target, maps it.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -script $::env(FLOW_DIR)/abc_delay.script -liberty $cell_lib {*}$dont_use -constr $constraints \
    -D $::env(CLOCK_PERIOD_PS) {*}$::env(SYNTH_DELAY_UNITS)
abc -liberty $cell_lib {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert -mapped

# REPORTS
tee -o $out/check.txt check
tee -o $out/stat.txt stat -liberty $cell_lib -liberty $sram_lib -top $top
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
