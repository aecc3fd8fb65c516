# Outline of the block
# The L is a DIE_WIDTH by DIE_HEIGHT um box with the front end's notch cut
# from its northeast corner. The die and core polygons follow from these four
# numbers, so every script takes its positions from the database.
export DIE_WIDTH ?= 2720
export DIE_HEIGHT ?= 1566
NOTCH_WIDTH := 480
NOTCH_HEIGHT := 520

OUTLINE_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))outline.py
OUTLINE_ARGS := $(DIE_WIDTH) $(DIE_HEIGHT) $(NOTCH_WIDTH) $(NOTCH_HEIGHT)
export DIE_AREA := $(shell python3 $(OUTLINE_SCRIPT) die $(OUTLINE_ARGS))
export CORE_AREA := $(shell python3 $(OUTLINE_SCRIPT) core $(OUTLINE_ARGS))
ifeq ($(strip $(DIE_AREA)),)
$(error no outline for $(OUTLINE_ARGS))
endif
