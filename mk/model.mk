# ============================================================================
# model.mk  Model check of the ring protocol, outside CI
# ============================================================================

.PHONY: model

model:
	sh model/run_models.sh
