BUILD ?= build
THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: tile-place

include flow/tile.mk
-include flow/top.mk
