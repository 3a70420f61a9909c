# Protocol models with quiesce, on a patched copy of model/ (make eco-model)

ECO_MODEL_SRC := build/eco/model_src
ECO_MODEL_BUILD := build/eco/model

.PHONY: eco-model

# The copy is made afresh each time, so that a changed patch never lands on an old copy
eco-model:
	rm -rf $(ECO_MODEL_SRC)
	mkdir -p $(ECO_MODEL_SRC) $(ECO_MODEL_BUILD)
	cp -R model $(ECO_MODEL_SRC)/model
	patch -p1 --forward --batch -d $(ECO_MODEL_SRC) < eco/model.patch
	$(MAKE) -C $(ECO_MODEL_SRC) -f model/model.mk model MODEL_BUILD=$(abspath $(ECO_MODEL_BUILD))
