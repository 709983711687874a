# Murphi models of the link protocol and the allocator pipeline (outside CI)

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CHECK := MODEL_THREADS=$(MODEL_THREADS) MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) model/check.sh

# The variants must fail with the error named, and every run counts.
model:
	@status=0; \
	$(MODEL_CHECK) link model/link.m $(MODEL_DIR) pass || status=1; \
	$(MODEL_CHECK) link_column model/link.m $(MODEL_DIR) pass FIRST_ENTRY=0 || status=1; \
	$(MODEL_CHECK) link_depth2 model/link.m $(MODEL_DIR) pass VC_DEPTH=2 || status=1; \
	$(MODEL_CHECK) link_column_depth2 model/link.m $(MODEL_DIR) pass VC_DEPTH=2 FIRST_ENTRY=0 || status=1; \
	$(MODEL_CHECK) link_one_class model/link.m $(MODEL_DIR) deadlock VC_CLASSES=false || status=1; \
	$(MODEL_CHECK) link_detour_any model/link.m $(MODEL_DIR) deadlock DETOUR_ANY_VC=true || status=1; \
	$(MODEL_CHECK) allocator model/allocator.m $(MODEL_DIR) pass || status=1; \
	$(MODEL_CHECK) allocator_registered model/allocator.m $(MODEL_DIR) \
	  "input VC granted more flits than it holds" ELIGIBILITY_REGISTERED=true || status=1; \
	exit $$status
