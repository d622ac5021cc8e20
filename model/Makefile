# Murphi models of the credit engine

BUILD ?= ../build/credit/model
CASES ?= ../tests/cases
RUN = BUILD=$(BUILD) sh run_model.sh
RUN_ONE = BUILD=$(BUILD) THREADS=1 sh run_model.sh

# Pick a faulty variant in place of the correct model (make BUG=plain_reject)
BUG ?=
messages_settings :=
pipeline_1_settings := CONFIG=1
pipeline_2_settings := CONFIG=2 UNDO_REQUESTS=false
ifeq ($(BUG),)
else ifeq ($(BUG),plain_reject)
messages_settings += PLAIN_REJECT=true
else ifeq ($(BUG),undo_without_reject)
messages_settings += UNDO_AS_REJECT=false
else ifeq ($(BUG),drop_forward_1)
pipeline_2_settings += DROP_FORWARD=1
else ifneq ($(filter $(BUG),drop_forward_2 drop_forward_3 drop_forward_4 drop_forward_5),)
pipeline_1_settings += DROP_FORWARD=$(subst drop_forward_,,$(BUG))
else ifeq ($(BUG),stated_bound)
pipeline_2_settings := CONFIG=2 RUN_LIMITED=false
else
$(error unknown BUG $(BUG))
endif

.PHONY: all messages pipeline bugs cases

all: messages pipeline

messages:
	$(RUN) credit_messages.m credit_messages_1 pass $(messages_settings)
	$(RUN) credit_messages.m credit_messages_2 pass LANES=1 WIRE_DEPTH=3 REPLY_DEPTH=3 STICKY=true

pipeline:
	$(RUN) credit_pipeline.m credit_pipeline_1 pass $(pipeline_1_settings)
	$(RUN) credit_pipeline.m credit_pipeline_2 pass $(pipeline_2_settings)

# Run every faulty variant, each of which must fail. One thread keeps the
# search breadth-first, so each counterexample is a shortest one.
bugs:
	$(RUN_ONE) credit_messages.m plain_reject 'fail:a live order owns a charged entry' PLAIN_REJECT=true
	$(RUN_ONE) credit_messages.m undo_without_reject 'fail:open is the sum of live entries' UNDO_AS_REJECT=false
	$(RUN_ONE) credit_pipeline.m drop_forward_1 'fail:differs from the sequential reference' CONFIG=2 UNDO_REQUESTS=false DROP_FORWARD=1
	$(RUN_ONE) credit_pipeline.m drop_forward_2 'fail:differs from the sequential reference' CONFIG=1 DROP_FORWARD=2
	$(RUN_ONE) credit_pipeline.m drop_forward_3 'fail:differs from the sequential reference' CONFIG=1 DROP_FORWARD=3
	$(RUN_ONE) credit_pipeline.m drop_forward_4 'fail:differs from the sequential reference' CONFIG=1 DROP_FORWARD=4
	$(RUN_ONE) credit_pipeline.m drop_forward_5 'fail:differs from the sequential reference' CONFIG=1 DROP_FORWARD=5
	$(RUN_ONE) credit_pipeline.m stated_bound 'fail:undo waits longer than the traffic bound allows' CONFIG=2 RUN_LIMITED=false

# Write the counterexamples as scenarios
cases: bugs
	python3 trace_case.py messages $(BUILD)/plain_reject.log $(CASES)/model_plain_reject.txt \
	  --title 'A reject of a neutered order must not release a live order that reuses its token'
	python3 trace_case.py messages $(BUILD)/undo_without_reject.log $(CASES)/model_undo_duplicate.txt \
	  --title 'The undo of a neutered duplicate must release what its reject would have released'
	for k in 1 2 3 4 5; do \
	  config=1; [ $$k = 1 ] && config=2; \
	  python3 trace_case.py pipeline $(BUILD)/drop_forward_$$k.log $(CASES)/model_forward_$$k.txt \
	    --config $$config --title "Consecutive slots on one account at forwarding distance $$k" || exit 1; \
	done
	python3 trace_case.py pipeline $(BUILD)/stated_bound.log $(CASES)/model_undo_starved.txt \
	  --config 2 --title 'Orders in every order slot of lane 0 hold back its undo'
