LEVEL_RTL      = rtl/dmap_slice.v
LEVEL_RTL_DIRS = rtl
LEVEL_MACROS   = fakeram_256x64 fakeram7_256x32

# The two levels read each other's settings through nested makes, a few deep at
# most, so a deeper nest is a loop between them.
ifneq ($(filter-out 0 1 2 3 4 5 6 7 8,$(MAKELEVEL)),)
  $(error the settings of dmap_slice and dmap_top read each other in a loop)
endif

calc    = $(shell awk 'BEGIN { printf "%.3f", $(1) }')

# SRAM footprints, um
BUFFER_SRAM_WIDTH    = 16.72
VARIANCE_SRAM_WIDTH  = 8.36
SRAM_HEIGHT          = 42.0

# gap between the two symbol-buffer SRAMs of a column, nine M4 pitches, so
# that the upper one keeps its pins on the tracks
SRAM_STACK_GAP = 0.432

# rows keep this far from an SRAM on the sides that face the core
MACRO_HALO = 2.0

# outline
# Fixed at RTL freeze, so that a change of synthesis cannot move the die under a
# signed-off top. The specification derives it from the synthesized cell area,
# the SRAM footprints and a 3:2 top die. Both sides lie on the 2.16 um grid of
# rows, sites and the M4 and M5 tracks, and the pins lie in a strip above the
# core, so that the M5 straps end below them.
SLICE_WIDTH  = 162.000
SLICE_HEIGHT = 113.400
PIN_STRIP    = 1.08
CORE_WIDTH   = $(SLICE_WIDTH)
CORE_HEIGHT := $(call calc, $(SLICE_HEIGHT) - $(PIN_STRIP))

# The top's keep-out on the spine lies over a stretch of the north edge of the
# west slices, which every copy leaves free of pins. The top's settings give
# that stretch for this outline, as shares of the width from the west end. The
# top's file is given the outline on its command line, so it does not read this
# file again.
top_settings = $(shell printf 'include flow/dmap_top/level.mk\n$$(info %s)\nall: ;\n' '$(foreach name,$(1),$$($(name)))' \
                 | MAKEFLAGS= $(MAKE) -s --no-print-directory -f - LEVEL=dmap_top SLICE_WIDTH=$(2) SLICE_HEIGHT=$(3) all)
PIN_FREE := $(call top_settings,SLICE_PIN_FREE_FROM SLICE_PIN_FREE_TO,$(SLICE_WIDTH),$(SLICE_HEIGHT))
ifneq ($(words $(PIN_FREE)),2)
  $(error the top's settings give no pin-free stretch for a slice of $(SLICE_WIDTH) x $(SLICE_HEIGHT) um)
endif
PIN_FREE_FROM = $(word 1,$(PIN_FREE))
PIN_FREE_TO   = $(word 2,$(PIN_FREE))

# The two SRAMs of a variance bank stand back to back, the second 20 grid
# steps of 0.432 um east of the first (a gap of 0.28 um), and the pairs are
# centred at these shares of the width.
VARIANCE_PAIR_STEP    = 8.64
VARIANCE_PAIR_CENTERS = 0.333 0.667

# taps
TAP_CELL         = TAPCELL_ASAP7_75t_R
TAP_DISTANCE     = 25
MACRO_ROW_HALO_X = $(MACRO_HALO)
MACRO_ROW_HALO_Y = $(MACRO_HALO)

# supply straps on M5, which are also the supply pins
STRAP_WIDTH   = 0.12
STRAP_SPACING = 0.072
STRAP_PITCH   = 4.32

PLACE_DENSITY = 0.62

# The slice routes up to M5 and the top passes over it on M6 and M7.
ROUTING_LAYERS = M2-M5

LEVEL_SETTINGS = BUFFER_SRAM_WIDTH VARIANCE_SRAM_WIDTH SRAM_HEIGHT SRAM_STACK_GAP MACRO_HALO CORE_WIDTH CORE_HEIGHT \
                 PIN_STRIP SLICE_WIDTH SLICE_HEIGHT VARIANCE_PAIR_STEP VARIANCE_PAIR_CENTERS PIN_FREE_FROM PIN_FREE_TO TAP_CELL TAP_DISTANCE \
                 MACRO_ROW_HALO_X MACRO_ROW_HALO_Y STRAP_WIDTH STRAP_SPACING STRAP_PITCH ROUTING_LAYERS
