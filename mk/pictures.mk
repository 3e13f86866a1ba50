# Pictures of the placed design by unit and of the clock trees. PICTURE_DB
# names the database, else the stage's own is built first; PICTURE_OUT
# names the PNG, else it goes to build/pictures.

PICTURE_OPENROAD := openroad -no_init -no_splash -exit -threads 1

.PHONY: unit-picture clock-picture

ifeq ($(origin PICTURE_DB),undefined)
unit-picture: flow-place
clock-picture: flow-cts
endif

unit-picture:
	$(PICTURE_OPENROAD) scripts/unit_picture.tcl

clock-picture:
	$(PICTURE_OPENROAD) scripts/clock_picture.tcl
