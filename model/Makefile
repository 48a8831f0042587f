# Model checks of the slice messages and the counter pipeline

BUILD ?= ../build/model
export BUILD

CHECKS := messages pipeline pipeline-stall pipeline-departures ring ring-4
FAULTS := fault-early-requests fault-early-credits fault-kept-continuation \
          fault-short-window fault-short-queue fault-short-departure-window \
          fault-ring-leaving-compare fault-ring-slot-reuse fault-ring-tags-unreset

.PHONY: all faults clean $(CHECKS) $(FAULTS)

all: $(CHECKS)

messages:
	./check.sh pass slice_messages $@

pipeline:
	./check.sh pass counter_pipeline $@

pipeline-stall:
	./check.sh pass counter_pipeline $@ FWD_DEPTH=3 STALL=true MAX_ASSIGN=2

pipeline-departures:
	./check.sh pass counter_pipeline $@ DEPARTURES=true CONTINUATIONS=false MAX_ASSIGN=0

# Enqueue ring of the low-power slice, at the design's depth and the pipeline model's
ring:
	./check.sh pass enqueue_ring $@ DEPTH=8

ring-4:
	./check.sh pass enqueue_ring $@ DEPTH=4

# Each of these models is wrong on purpose and must give a counterexample.
faults: $(FAULTS)

fault-early-requests:
	./check.sh "message reaches a slice in reset or sweep" slice_messages $@ \
	  TOP_WAITS_FOR_SLICE_SWEEP=false

fault-early-credits:
	./check.sh "top credit matches the transmitter's free slots" slice_messages $@ \
	  CREDITS_AFTER_ACTIVE=false

fault-kept-continuation:
	./check.sh 'liveness property "every pass can finish" violated' slice_messages $@ \
	  DROP_UNHEALTHY_CONTINUATIONS=false

fault-short-window:
	./check.sh "enqueue increment reads a stale count" counter_pipeline $@ \
	  FWD_DEPTH=3

fault-short-queue:
	./check.sh "continuation queue overflows" counter_pipeline $@ \
	  FWD_DEPTH=3 STALL=true QUEUE_SIZE=2

fault-short-departure-window:
	./check.sh "backlog misses or repeats an update" counter_pipeline $@ \
	  DEPARTURES=true CONTINUATIONS=false MAX_ASSIGN=0 DEPARTURE_DEPTH=1

fault-ring-leaving-compare:
	./check.sh "merge takes another entry than the newest write to the probe" enqueue_ring $@ \
	  COMPARE_LEAVING=true

fault-ring-slot-reuse:
	./check.sh 'invariant "no valid age names a stale register" failed' enqueue_ring $@ \
	  REUSE_OLDEST_SLOT=false

fault-ring-tags-unreset:
	./check.sh "read of undefined value in age_slot" enqueue_ring $@ \
	  RESET_TAGS=false

clean:
	rm -rf $(BUILD)
