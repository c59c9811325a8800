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
SYNTH_DELAY_UNITS = tsm_gap_est* tsm_deskew*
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
UTILIZATION = 0.44
DIE_ASPECT = 1.5
CORE_MARGIN = 20.0
WEST_STRIP_MIN = 40.0
CENTRE_GAP = 14.0
EAST_GAP = 20.0
CHANNEL_HEIGHTS = 35 170 72 170 65
MACRO_ROW_OFFSET = 0.8
MACRO_ROW_GRID = 6.9
MACRO_HALO = 2.0
MANUFACTURING_GRID = 0.005
PLACE_SITE = unithd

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
THREADS = 8
PLACE_DENSITY = 0.60
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4
MIN_CLOCK_LAYER = met3
SUPPLY_LAYER = met5
SETUP_SLACK_MARGIN = 0.0
