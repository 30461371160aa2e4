include $(sort $(wildcard flow/*.mk))
include tb/bench.mk
