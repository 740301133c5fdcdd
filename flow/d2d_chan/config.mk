export DESIGN_NAME = d2d_chan
export DESIGN_NICKNAME = d2d_chan
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(CHAN_VERILOG)
export SDC_FILE = $(PROJECT_ROOT)/constraints/d2d_chan.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# the slow corner sets the clock (asap7 closing notes)
export CORNER = WC

# LVT for logic, flops and clock buffers; SLVT enters only at repair (Edisto-D2D specification, section Targets)
export ASAP7_USE_VT = LVT

# the stock adder map and the abc pass inside synth slow the link clock's paths (asap7 closing notes)
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# replay macro, typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# every module keeps its instance name, so the floorplan finds each band's cells and the
# revision B patch finds d2d_retry's registers
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
