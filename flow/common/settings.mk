# PLATFORM
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
PYTHON_EXE    ?= python3
NUM_THREADS   ?= 4
export TMPDIR ?= /tmp

# THRESHOLD VOLTAGES
# The first flavour gives the flops, ties and clock buffers.
ASAP7_USE_VT  ?= LVT RVT
VT_TAGS       := $(patsubst %VT,%,$(ASAP7_USE_VT))
PRIMARY_VT    := $(firstword $(VT_TAGS))

# LEF
TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES   := fakeram7_64x256 fakeram7_128x64
MACRO_LEFS    := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

# LIBERTY
# SS (0.63 V, 100 C) for setup, FF (0.77 V, 0 C) for hold. The fakerams have only a typical view,
# which serves both corners and carries its own derate in the SDC.
corner_libs    = $(foreach vt,$(VT_TAGS),\
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SS_LIBS       := $(call corner_libs,SS)
FF_LIBS       := $(call corner_libs,FF)
MACRO_LIBS    := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
DFF_LIB_SS    := $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_VT)VT_SS_nldm_220123.lib

# CELLS
# DFFHQx4 has no scan twin. The platform's own list would overwrite ours, so it is not used.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
DONT_USE_PNR   := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQx4_*
TIE_HI        := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
TIE_LO        := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
BUF_CELL      := BUFx2_ASAP7_75t_$(PRIMARY_VT) A Y
RESET_AND_CELL := AND2x2_ASAP7_75t_$(PRIMARY_VT)
RESET_OR_CELL  := OR2x2_ASAP7_75t_$(PRIMARY_VT)
TAP_CELL      := TAPCELL_ASAP7_75t_$(PRIMARY_VT)
SITE          := asap7sc7p5t

# ROUTING
MIN_LAYER     := M2
MAX_LAYER     := M5
RC_TCL        := $(CURDIR)/flow/common/rc.tcl
LIBS_TCL      := $(CURDIR)/flow/common/libs.tcl
TRACKS_TCL    := $(CURDIR)/flow/common/tracks.tcl

export PLATFORM_DIR NUM_THREADS TECH_LEF CELL_LEFS MACRO_LEFS SS_LIBS FF_LIBS MACRO_LIBS DFF_LIB_SS
export DONT_USE_SYNTH DONT_USE_PNR TIE_HI TIE_LO BUF_CELL RESET_AND_CELL RESET_OR_CELL TAP_CELL SITE MIN_LAYER MAX_LAYER RC_TCL LIBS_TCL TRACKS_TCL
