# Murphi models of the link protocol and the allocator pipeline (outside CI)

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CHECK := MODEL_THREADS=$(MODEL_THREADS) MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) model/check.sh

# ROW_PENDING false also drops the row's conditional mark, so a double grant
# (as in allocator_withdraw) is reachable one cycle after the error that the
# run must show. One thread searches breadth first and meets that one first.
MODEL_CHECK_ONE := MODEL_THREADS=1 MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) model/check.sh

# three packets on one path, so that a receiver's VC holds parts of three
BURST := ENTRY_STEP=0 VC_DEPTH=4

# one-flit packets and three slots per input VC, where the limit of two
# announced packets matters
SHORT := SHORT_PACKETS=true VC_DEPTH=3 INPUT0_VCS=1

# one VC per port and a downstream that may hold its flits
STALL := VCS=1 INPUT0_VCS=1 INPUT1_OUTPUTS=2 DOWNSTREAM_STALL=true RELEASE_SETS=4

# A waiting head sees at most three allocations of its output go elsewhere:
# one to the other input before the other VC of its input, one to that VC,
# and one more to the other input before the head itself.
VA_ORDER := VA_PASS_LIMIT=3

# The variants must fail with the error named, and every run counts.
# allocator_va_order checks the bound on VC allocation with two VCs per
# input. allocator_va_turn (one request per row, heads taken in turn) and
# allocator_va_fixed_order (an order that ignores service) break it.
# allocator_va_wait checks the bound of 1 with one VC per port and a stalled
# downstream, and allocator_va_alternate shows that a head asking now must
# ask again in the next cycle.
model:
	@status=0; \
	$(MODEL_CHECK) link model/link.m $(MODEL_DIR) pass || status=1; \
	$(MODEL_CHECK) link_column model/link.m $(MODEL_DIR) pass FIRST_ENTRY=0 || status=1; \
	$(MODEL_CHECK) link_depth2 model/link.m $(MODEL_DIR) pass VC_DEPTH=2 || status=1; \
	$(MODEL_CHECK) link_column_depth2 model/link.m $(MODEL_DIR) pass VC_DEPTH=2 FIRST_ENTRY=0 || status=1; \
	$(MODEL_CHECK) link_burst model/link.m $(MODEL_DIR) pass $(BURST) || status=1; \
	$(MODEL_CHECK) link_burst_column model/link.m $(MODEL_DIR) pass $(BURST) FIRST_ENTRY=0 || status=1; \
	$(MODEL_CHECK) link_one_class model/link.m $(MODEL_DIR) deadlock VC_CLASSES=false || status=1; \
	$(MODEL_CHECK) link_detour_any model/link.m $(MODEL_DIR) deadlock DETOUR_ANY_VC=true || status=1; \
	$(MODEL_CHECK) allocator model/allocator.m $(MODEL_DIR) pass || status=1; \
	$(MODEL_CHECK) allocator_short model/allocator.m $(MODEL_DIR) pass $(SHORT) || status=1; \
	$(MODEL_CHECK) allocator_stall model/allocator.m $(MODEL_DIR) pass $(STALL) SHORT_PACKETS=true || status=1; \
	$(MODEL_CHECK) allocator_wait model/allocator.m $(MODEL_DIR) \
	  "request in the wavefront not granted within the wait limit" WAIT_LIMIT=1 || status=1; \
	$(MODEL_CHECK) allocator_pair model/allocator.m $(MODEL_DIR) \
	  "flit on a VC that its packet does not own" PAIR_RULE=false || status=1; \
	$(MODEL_CHECK) allocator_withdraw model/allocator.m $(MODEL_DIR) \
	  "input VC granted more flits than it holds" WITHDRAW=false || status=1; \
	$(MODEL_CHECK) allocator_last_credit model/allocator.m $(MODEL_DIR) \
	  "output VC granted more flits than its credits" COLUMN_CONDITIONAL=false CREDIT_MAX=1 || status=1; \
	$(MODEL_CHECK_ONE) allocator_pending model/allocator.m $(MODEL_DIR) \
	  "one grant taken by two VCs of an input" ROW_PENDING=false || status=1; \
	$(MODEL_CHECK) allocator_third_packet model/allocator.m $(MODEL_DIR) \
	  "third packet in a VC" $(SHORT) ANNOUNCE_LIMIT=false || status=1; \
	$(MODEL_CHECK) allocator_va_order model/allocator.m $(MODEL_DIR) pass $(VA_ORDER) || status=1; \
	$(MODEL_CHECK) allocator_va_turn model/allocator.m $(MODEL_DIR) \
	  "head passed over in VC allocation more often than the limit" $(VA_ORDER) VA_EVERY_HEAD=false || status=1; \
	$(MODEL_CHECK) allocator_va_fixed_order model/allocator.m $(MODEL_DIR) \
	  "head passed over in VC allocation more often than the limit" $(VA_ORDER) VA_ORDER_SERVED=false || status=1; \
	$(MODEL_CHECK) allocator_va_wait model/allocator.m $(MODEL_DIR) pass $(STALL) VA_PASS_LIMIT=1 || status=1; \
	$(MODEL_CHECK) allocator_va_alternate model/allocator.m $(MODEL_DIR) \
	  "head passed over in VC allocation more often than the limit" $(STALL) VA_PASS_LIMIT=1 VA_ASK_AGAIN=false || status=1; \
	exit $$status
