# Revision defines

# B0 adds read combining
# make.mk reads this file too, so that synthesis hashes the RTL as the
# revision compiles it. B0 is built from the RTL with the ECO patches
# applied, which make.mk keeps under ECO_SRC.
ifeq ($(REVISION),b0)
export VERILOG_DEFINES = -D COUCAL_READ_COMBINE
ifdef ECO_SRC
RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
endif
endif
