# The platform assigns DONT_USE_CELLS, so only make's command line can change it. Yosys would map
# every flop to DFFHQx4, which has no scan twin, so it is barred and flops come out as DFFHQN.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# content stamps
# A stage depends on the stamp of its inputs rather than on their dates, so a fresh checkout or a
# touched file with the same content does not start it again. The stamp is rewritten only when the
# combined hash changes.
STAMP_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build/stamps)
content_stamp = $(shell mkdir -p $(STAMP_DIR); \
	hash=$$(cat $(sort $(2)) | sha1sum); \
	[ -f $(STAMP_DIR)/$(1) ] && [ "$$(cat $(STAMP_DIR)/$(1))" = "$$hash" ] || echo "$$hash" > $(STAMP_DIR)/$(1); \
	echo $(STAMP_DIR)/$(1))
