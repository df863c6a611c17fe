# Protocol and reference models

.PHONY: model model-test

model:
	THREADS=$(THREADS) bash model/murphi/run_models.sh $(BUILD)/model

model-test:
	python3 model/ifs_model.py --self-test
