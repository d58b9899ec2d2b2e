# Protocol models, stream scheduler and register bridge
SCHED := $(BUILD)/sched

.PHONY: model

# Murphi models, outside CI
model:
	murphi/check.sh $(SCHED)/murphi
