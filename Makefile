# ----------------------------------------------------------------------------
# Makefile : build, check and hand-off targets of noc_router
# ----------------------------------------------------------------------------

SHELL    := /bin/bash
BUILD    ?= build/noc_router
NUM_CONN ?= 6
THREADS  ?= 4

RTL_FILES := rtl/rtr_pkg.sv $(filter-out rtl/rtr_pkg.sv rtl/noc_router.sv,$(sort $(wildcard rtl/*.sv))) rtl/noc_router.sv

.PHONY: all FORCE
all: synth

FORCE:

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
