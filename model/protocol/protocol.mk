# PROTOCOL MODELS
model:
	sh model/protocol/check_models.sh $(BUILD)/model/protocol
