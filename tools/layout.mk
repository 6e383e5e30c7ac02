# the stock flow runs on laypnr in place of OpenROAD
export OPENROAD_EXE ?= $(shell command -v laypnr)
