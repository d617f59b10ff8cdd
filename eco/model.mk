# ============================================================================
# model.mk : Murphi models of the patched tree
# ============================================================================

.PHONY: eco-model

# The release's model rules, run on the patched sources into a folder of their own
eco-model: eco-tree
	$(MAKE) -f $(ECO_TREE)/murphi/model.mk -C $(ECO_ROOT) model \
	  MODEL_SRC=$(ECO_TREE)/murphi MODEL_DIR=$(ECO_BUILD)/model
