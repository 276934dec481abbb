# Restart test of csce with SDF timing

SDF_DB ?= $(BUILD_DIR)/6_final.odb
SDF_RESTARTS ?= 100
SDF_SEED ?= 1
SDF_TIMEOUT ?= 3600
SDF_WORK ?= build/sdf

.PHONY: sdf sdf-ss sdf-ff
sdf: sdf-ss sdf-ff

sdf-ss sdf-ff: sdf-%:
	@mkdir -p $(SDF_WORK)
	bash scripts/sdf_sim.sh --corner $* --db $(SDF_DB) --work $(SDF_WORK)/$* --restarts $(SDF_RESTARTS) \
	  --seed $(SDF_SEED) --timeout $(SDF_TIMEOUT) 2>&1 | tee $(SDF_WORK)/$*.log
