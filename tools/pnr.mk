# ===========================================================================
# pnr.mk  Place-and-route runner for the layout flow
# ===========================================================================

PNR_EXE ?= /usr/local/bin/laypnr
PNR_RUN  = $(PNR_EXE) -exit -no_init
