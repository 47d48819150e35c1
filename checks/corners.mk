# Liberty of each corner for the sta sessions

# The lists are the platform's, as the flow expands them for its own
# threshold voltages, with the memories' views added.
orfs_value = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
corner_liberty = $(call orfs_value,$(word 2,$(subst :, ,$(filter $(1):%,slow:WC fast:BC typical:TC)))_NLDM_LIB_FILES) \
  $(call orfs_value,ADDITIONAL_LIBS)
