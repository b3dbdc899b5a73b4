# ------------------------------------------------------------------------------
# eco.mk  patched copy of the tree for the functional ECO rseq_eco1
# ------------------------------------------------------------------------------

ECO_TREE     ?= build/eco1/tree
# A planted fault of the sign-off goes on top of the ECO's own patches.
ECO_FAULT    ?=
ECO_PATCHES  ?= eco/rtl.patch eco/model.patch eco/fixes.patch eco/fixes_model.patch eco/fixes_tb.patch $(ECO_FAULT)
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

# ------------------------------------------------------------------------------
# Copy without the repair
# ------------------------------------------------------------------------------

# The same tree with the bench's new runs but without eco/fixes.patch, on
# which each of those runs must fail.
ECO_BEFORE_TREE    = build/eco1/before
ECO_BEFORE_PATCHES = eco/rtl.patch eco/model.patch eco/fixes_tb.patch

$(ECO_BEFORE_TREE)/inputs.stamp: FORCE
	@mkdir -p $(ECO_BEFORE_TREE)
	@$(STAMP) $@ $(ECO_BEFORE_PATCHES) design.json eco/tree.py $(shell find $(ECO_COPIED) -type f | sort)

$(ECO_BEFORE_TREE)/design.json: $(ECO_BEFORE_TREE)/inputs.stamp
	python3 eco/tree.py --tree $(ECO_BEFORE_TREE) $(foreach item,$(ECO_COPIED),--copy $(item)) \
	    $(foreach patch,$(ECO_BEFORE_PATCHES),--patch $(patch)) --design design.json
