# KIT
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SLOW_CORNER = ss_100C_1v60
FAST_CORNER = ff_n40C_1v95

# SYNTHESIS
CLOCK_PERIOD_PS = 12000
ABC_DRIVER = sky130_fd_sc_hd__buf_2
ABC_LOAD_FF = 10
# The estimators are mapped by ABC's own script, since their products kept over 1 ns at ss
# before wires and each is 5,560 um2 smaller than with the delay script (run records 08 and
# 17). With wires their partial products were the worst setup paths of runs 45 and 47
# (-0.815 ns in run 47's sign-off run), but with the delay script run 50's first global
# route kept 2,530 gcells of overflow where the same flow had 1,023 on the smaller netlist
# (run record 17).
SYNTH_DELAY_UNITS = tsm_deskew*
FRAG_ENTRIES =
DONT_USE = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
SYNTH_DONT_USE = sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__dfrtp_* \
    sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfstp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbbp_* \
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrtp_* \
    sky130_fd_sc_hd__dlrtn_* sky130_fd_sc_hd__dlrbp_* sky130_fd_sc_hd__dlrbn_* sky130_fd_sc_hd__sdf* \
    sky130_fd_sc_hd__sedf*

# SCAN
SCAN_CHAINS = 16
SCAN_CHAIN_AXI = 15
SCAN_GATE_CELL = sky130_fd_sc_hd__and2_2
SCAN_TILE = 60

# FLOORPLAN
# The outline is frozen at revision A's RTL freeze. CORE_SIZE is the check value of the
# snapped core, and UTILIZATION is held by the floorplan check.
FLOORPLAN = A
DIE_SIZE = 1534.32 2301.48
DIE_ASPECT = 1.5
CORE_SIZE = 1494.08 2257.60
CORE_MARGIN = 20.0
UTILIZATION = 0.44
MACRO_HALO = 2.0
MANUFACTURING_GRID = 0.005
PLACE_SITE = unithd
# Revision B's layout names revision A's final database here, and takes its outline, rows,
# macro places and pins from it.
FLOORPLAN_FROM =

# Candidate A: two columns of four. The heights were first set to hold revision B's contents
# (each unit's area in the netlist of 7639d02 plus its growth) at 52% in C1 to C4: C1 and C3
# each 185,987 um2 (four front end pairs with the steering of four legacy lanes, an arbiter
# and two estimators, four write halves of slices), C2 36,929 (merge with the rotation,
# deskew, four capture halves), C4 27,890 (registers, two capture halves); C0 holds two
# capture halves and is kept at 30 um for the macro pins (run record 07). At global route C2
# then used 99% of its horizontal tracks and the 14 um centre gap up to 111% of its vertical
# ones, so C2 takes 22 um from the write channels and the centre gap 8 um from the strip (run
# record 08). C0 plus C1 must stay under 295.7 um, so that the die centre lies in C2. The strip
# beside the rows holds the state stores with the legacy detectors (59,906 um2 in all) and
# is held to 45%. With the read chains reordered, the centre gaps of rows 2 and 3 still held
# 88 of 90 tracks and 19 nets crossed the macros beside them; at 30 um (the strip 67.88 um)
# they held 106 and 110 of 112, 5 nets crossed macros and the overflow fell from 1,816 to
# 1,262 gcells (runs 39 and 40, run record 13).
A_WEST_STRIP_MIN = 40.0
A_CENTRE_GAP = 30
A_EAST_GAP = 30.0
A_CHANNEL_HEIGHTS = 30 228 70.44 228 35
A_STRIP_DENSITY = 0.45
# Each region's channel pins sit as far from C2 as the west edge allows (the groups end at the
# die corners). Centred on the write channels, region 1's first tracks faced row 3, and their
# state stores pulled front end cells and write words into C2, whose wires then crossed row 3
# over macro 4 (run record 10).
A_WEST_PIN_SHIFT = 200
# The north pins are centred 550 um east of the centre gap, over the east end of C3, which
# was empty. The registers follow them there, and their wires to C2 take the east gap instead
# of the centre gap of row 3 (run record 10).
A_NORTH_PIN_OFFSET = 550
MACRO_ROW_OFFSET = 0.8
MACRO_ROW_GRID = 6.9

# Candidate B: three columns of turned macros, 3, 2 and 3, with the middle slot free.
# Each passage holds the front ends of the column east of it and the capture halves of the
# column west of it, at revision B's area: the west strip 170,165 um2 with the state
# stores, passage 1 80,301, passage 2 114,789, the east strip 9,795 with the output stage.
# The passages share 244.46 um in that proportion, with 30 um for the east strip. The slot
# takes the merge, the deskew and the estimators (105,819), and the channels what spills
# over.
# Region 1 has one macro in the west column, so the two channels below the middle row stay
# under 85.5 um together to leave its 608 pins 827 um of the west edge beside it. Macro m
# at column,row: region 0 (macros 0 to 3) in row 1 and the west of row 2, region 1 in row 3
# and the east of row 2. The read chains end at macro 3, beside the slot, and macro 4, at
# its north-west corner.
B_ORIENT = R270
B_PASSAGES = 100 47 67.46 30
B_CHANNEL_HEIGHTS = 32 52 66 58.3
B_MACRO_SLOTS = 0:3,1 1:2,1 2:1,1 3:1,2 4:1,3 5:2,3 6:3,3 7:3,2

# PINS
PIN_LAYER_SIDES = met3
PIN_LAYER_ENDS = met2
PIN_DEPTH = 1.6
PIN_TRACK_STEP = 2

# GRID
TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE = 14
RAIL_LAYER = met1
STRAP_LAYER_VERTICAL = met4
STRAP_LAYER_HORIZONTAL = met5
STRAP_WIDTH = 1.6
STRAP_PITCH_VERTICAL = 27.14
STRAP_PITCH_HORIZONTAL = 27.2

# PLACEMENT
THREADS = 4
# The write channels sit near any lower target, and the placer then spreads their units,
# estimators first, into the strip beside the macro rows (run record 08). At 0.76 the RTL of
# b2b4b90 put 41% of region 1's estimator 0 into the strip beside row 3, whose vertical
# tracks then overflowed, and its study route overflowed 933 gcells; at 0.80 the strip took
# 26% and no overflow, and the study route 757 gcells, as the RTL before the mends did at
# 0.76 (765; run record 21).
PLACE_DENSITY = 0.80
# Nets that get a buffer tree of their own after the first repair (fanout_trees.tcl).
FANOUT_TREE_NETS = core_reset_n axi_reset_n
PLACE_ROUTABILITY = 0
# Units whose cells keep free sites beside them from detailed placement on (unit:sites).
PLACE_PADDING_UNITS =
# Units whose cells in their main channel are moved east after global placement, their
# distance from the unit's west edge times the factor (unit:factor). The register block at
# C3's east end packs its counters at about 60% and held 915 of run 34's 1,442 router
# markers; stretched 1.8 times into the empty east end of C3 it held 6 of run 38's 588 after
# the same number of passes (run record 13).
PLACE_STRETCH_UNITS = u_axil_regs:1.8
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4
MIN_CLOCK_LAYER = met3
SUPPLY_LAYER = met5
SETUP_SLACK_MARGIN = 0.0

# REVISION B'S AREA
# With STUDY_AREA = revb the units that revision B grows are padded in placement by their
# growth, 38,600 um2 in all on top of revision A's netlist: the legacy resync detectors in
# the state stores of channels 0 to 7 (8 x 1,600), the steering of the legacy lanes in front
# ends 0 to 7 (8 x 2,300) and slices 0 to 7 (8 x 550), and the 8-track rotation in the
# merge's sequencer (3,000).
STUDY_AREA = reva
PLACE_PADDING_REVB = g_track[0-7].u_state_store:1600 g_track[0-7].u_fe:2300 g_slice[0-7].u_slice:550 u_merge:3000
