# ==============================================================================
# settings.mk                   Trial metal-only change: lock acquisitions
# ==============================================================================

ifeq ($(VARIANT),sram128)
ECO_RUN          := r24
else
ECO_RUN          := r22
endif

# Each layout's copy takes the RTL patch and the patch of its own design
# lists, whose paths name that layout's change folder.
ECO_PATCHES      := $(ECO_SET)/rtl.patch $(ECO_SET)/$(DESIGN_STEM).patch
