# PSC build: one target a stage and level

include flow/common.mk
include tools/tools.mk
include flow/tile.mk
include $(wildcard flow/top.mk)

.DELETE_ON_ERROR:
.DEFAULT_GOAL := tile

.PHONY: tile
tile: $(TILE)-all
