# The 1.2 GHz grade: release 1.2's flow with the grade's constraints and clock period
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE    = $(PROJECT_DIR)/constraints/fft_engine_1g2/flow.sdc
export PROJECT_SDC = $(PROJECT_DIR)/constraints/fft_engine_1g2/flow.sdc

# ABC maps for core_clk's period, taken from the grade's design description as the constraints take it
GRADE_DESCRIPTION := $(PROJECT_DIR)/designs/fft_engine_1g2.json
GRADE_PERIOD_PS := $(shell python3 -c 'import json, sys; clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"]}; print(round(clocks["core_clk"] * 1000))' $(GRADE_DESCRIPTION) 2>/dev/null)
ifeq ($(GRADE_PERIOD_PS),)
$(error no period for core_clk in $(GRADE_DESCRIPTION))
endif
export ABC_CLOCK_PERIOD_IN_PS = $(GRADE_PERIOD_PS)
