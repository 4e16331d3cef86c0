# settings of the final stage

# The bank's routed GDS is merged into the top's. Its SRAMs have no layout
# in the kit, so their cells stay empty.
TOP_BANK_GDS ?= $(patsubst %.odb,%.gds,$(TOP_BANK_ODB))
TOP_FINISH_ARGS = ADDITIONAL_GDS=$(TOP_BANK_GDS) GDS_ALLOW_EMPTY='fake.*'
