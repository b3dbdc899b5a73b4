# ------------------------------------------------------------------------------
# eco.mk  patched copy of the tree for the functional ECO rseq_eco1
# ------------------------------------------------------------------------------

ECO_TREE     ?= build/eco1/tree
ECO_PATCHES  ?= eco/rtl.patch eco/model.patch
ECO_COPIED    = rtl tb macros model constraints

.PHONY: eco-tree

eco-tree: $(ECO_TREE)/design.json

# The copy is made again whenever a patch or a copied file changes, and the
# design description names the copied files.
$(ECO_TREE)/inputs.stamp: FORCE
	@mkdir -p $(ECO_TREE)
	@$(STAMP) $@ $(ECO_PATCHES) design.json eco/tree.py $(shell find $(ECO_COPIED) -type f | sort)

$(ECO_TREE)/design.json: $(ECO_TREE)/inputs.stamp
	python3 eco/tree.py --tree $(ECO_TREE) $(foreach item,$(ECO_COPIED),--copy $(item)) \
	    $(foreach patch,$(ECO_PATCHES),--patch $(patch)) --design design.json

# Synthesis of the variant reads the copy. FLOW_BUILD is set after this file
# is read, so the folder is named from BUILD_ROOT.
ifneq ($(RTL_ROOT),)
$(BUILD_ROOT)/flow/synth/inputs.stamp: $(ECO_TREE)/design.json
endif
