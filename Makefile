# PSC build: one target a stage and level

include flow/common.mk
include flow/bench.mk
include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk
include tools/ci.mk
include tools/axi_check.mk
include tools/interface_figures.mk
include tools/reset_ports.mk
include flow/tile.mk
include $(wildcard flow/top.mk)
include flow/release.mk
include flow/handoff.mk
include flow/eco.mk
include flow/eco_bench.mk
include tools/eco_bench.mk
include flow/ci.mk

.DELETE_ON_ERROR:
.DEFAULT_GOAL := tile

.PHONY: tile
tile: $(TILE)-all
