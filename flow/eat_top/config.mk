export PLATFORM = asap7
export DESIGN_NAME = eat_top
export DESIGN_NICKNAME = eat_top

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_ABSTRACT ?= $(PROJECT_ROOT)/build/eat_slice/early

# SOURCES
# The slice RTL is read only so that slang can elaborate the top, and eat_slice is then a black box with its abstract.
export SYNTH_HDL_FRONTEND = slang
# Both lists name the shared wrappers, and slang takes each file once, so repeats are dropped in order.
unique = $(if $(1),$(firstword $(1)) $(call unique,$(filter-out $(firstword $(1)),$(1))))
export VERILOG_FILES = $(call unique,$(abspath $(foreach file,\
  $(shell grep -h -v -e '^ *$$' -e '^ *#' -e '^ *//' $(TOP_FILELIST) $(SLICE_FILELIST)),\
  $(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))))
export SYNTH_BLACKBOXES = eat_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/eat_top/synth_canonicalize.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/eat_top.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SLICE_ABSTRACT)/eat_slice.lef
# The slice stays out of this list: slang would make its Liberty cell the black box, and that cell lacks the RTL's
# parameters. The slice's SRAM wrapper is parsed with the slice RTL, so its macro needs a view to stay a black box.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# SYNTHESIS
# Map at the slow corner with LVT first, so flops and clock buffers are LVT. The stock adder map and the inner ABC pass of
# Yosys's synth give deep carry chains that miss 1 GHz at SS, so both are left out.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
