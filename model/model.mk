# PROTOCOL MODELS
# Each model is compiled to C, built without host-specific flags and run on four threads. A run
# passes only when the verifier reports no error; a time-out or a crash fails it.
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= cc

# The message model also runs with two VCs that share the queue pool, one slot per frame, one
# message in flight each way and a core reset as the only fault, which is as large as fits in the
# time limit.
MODEL_POOL_EDITS := -e 's/^  NUM_VC: 1;/  NUM_VC: 2;/' -e 's/^  SLOTS: 2;/  SLOTS: 1;/' \
	-e 's/^  VCQ_DEPTH: 2;/  VCQ_DEPTH: 3;/' -e 's/^  CHANNEL_DEPTH: 2;/  CHANNEL_DEPTH: 1;/' \
	-e '/rule "\(CRC error\|frame or block lost\|word lost\|rx reset\|tx reset\)"/{n;s/faults_left > 0/false/}'

# The resets run has three core resets at any time, at most two of them at one end, and no other
# fault. With the reset at the start, that is three resets of one end, so a stale echo of the
# first can meet the third, which an epoch modulo 3 still tells apart. Serials count modulo 16,
# because the loss that three resets allow before the receiver takes a flit can span more than 8.
MODEL_RESETS_EDITS := -e 's/^  FAULTS: 1;/  FAULTS: 0;/' -e 's/^  CORE_RESETS: 0;/  CORE_RESETS: 3;/' \
	-e 's/^  SERIAL_MOD: 8;/  SERIAL_MOD: 16;/'

MODEL_RUNS := link_messages link_messages_pool link_messages_resets tx_pipeline

.PHONY: model model-faults vectors
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_RUNS))) $(MODEL_BUILD)/lp_ref.pass

$(MODEL_BUILD)/link_messages.m: model/link_messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/link_messages_pool.m: model/link_messages.m
	mkdir -p $(MODEL_BUILD)
	sed $(MODEL_POOL_EDITS) $< > $@
	grep -q '^  NUM_VC: 2;' $@

$(MODEL_BUILD)/link_messages_resets.m: model/link_messages.m
	mkdir -p $(MODEL_BUILD)
	sed $(MODEL_RESETS_EDITS) $< > $@
	grep -q '^  CORE_RESETS: 3;' $@

$(MODEL_BUILD)/tx_pipeline.m: model/tx_pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# The verifier generator comes from Debian's packages.
.PHONY: model-tools
model-tools:
	command -v $(RUMUR) > /dev/null || (apt-get update -q && apt-get install -y -q rumur)

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $(MODEL_BUILD)/$*.c -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || (tail -40 $(MODEL_BUILD)/$*.log; exit 1)
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tee $@

$(MODEL_BUILD)/lp_ref.pass: model/lp_ref.py
	mkdir -p $(MODEL_BUILD)
	python3 model/lp_ref.py > $(MODEL_BUILD)/lp_ref.log || (cat $(MODEL_BUILD)/lp_ref.log; exit 1)
	cp $(MODEL_BUILD)/lp_ref.log $@

# SEEN TO FAIL
# Each edit puts back one rule as it stood before the models were run, or weakens one check, and
# its run must report an error.
MODEL_FAULTS := pool_tail stale_echo partner_block any_training credit_check window \
	epoch_one_bit epoch_one_bit_window epoch_wrap
MODEL_FAULT_pool_tail := -e 's/port\[e\].poison_pending\[v\] & queue_ok(e, v)/port[e].poison_pending[v] \& queue_total(e) < VCQ_DEPTH/' $(MODEL_POOL_EDITS)
MODEL_FAULT_stale_echo := -e 's/b.reset_seen & b.echo_epoch = port\[e\].epoch then/b.reset_seen then/'
MODEL_FAULT_partner_block := -e '/^procedure handle_partner_reset/,/^end;/s/^  enter_training(e);$$/  port[e].link_up := false;/'
MODEL_FAULT_any_training := -e 's/!b.core_reset & !port\[e\].link_up & !port\[e\].core_reset_flag then/!b.core_reset \& !port[e].link_up then/' -e 's/^  FAULTS: 1;/  FAULTS: 2;/'
MODEL_FAULT_credit_check := -e 's/return used < VCQ_RESERVED | shared < VCQ_SHARED;/return used <= VCQ_RESERVED | shared < VCQ_SHARED;/' $(MODEL_POOL_EDITS)
MODEL_FAULT_window := -e 's/if seq_distance(port\[e\].next_seq, port\[e\].acked) >= WINDOW then/if seq_distance(port[e].next_seq, port[e].acked) > WINDOW then/' $(MODEL_POOL_EDITS)
MODEL_FAULT_epoch_one_bit := -e 's/^  EPOCH_MOD: 3;/  EPOCH_MOD: 2;/' $(MODEL_RESETS_EDITS)
MODEL_FAULT_epoch_one_bit_window := -e '/echo of an earlier reset/d' $(MODEL_FAULT_epoch_one_bit)
MODEL_FAULT_epoch_wrap := -e 's/^  CORE_RESETS_EACH: 2;/  CORE_RESETS_EACH: 3;/' $(MODEL_RESETS_EDITS)

MODEL_PIPE_FAULTS := replay_start replay_reserve replay_stop
MODEL_FAULT_replay_start := -e 's/^  start := (seq_distance(from, acked) < seq_distance(next_seq, acked) ? from : acked);/  start := from;/'
MODEL_FAULT_replay_reserve := -e 's/fifo_count + pipe_count() + closing_left() < FIFO_NORMAL) then/fifo_count + pipe_count() + closing_left() < FIFO_DEPTH) then/'
MODEL_FAULT_replay_stop := -e 's/^    elsif !stopped & fifo_count < FIFO_NORMAL then/    elsif fifo_count < FIFO_NORMAL then/'

model-faults: $(addprefix $(MODEL_BUILD)/fault_,$(addsuffix .caught,$(MODEL_FAULTS) $(MODEL_PIPE_FAULTS)))

$(addprefix $(MODEL_BUILD)/fault_,$(addsuffix .m,$(MODEL_FAULTS))): $(MODEL_BUILD)/fault_%.m: model/link_messages.m
	mkdir -p $(MODEL_BUILD)
	sed $(MODEL_FAULT_$*) $< > $@
	! cmp -s $< $@

$(addprefix $(MODEL_BUILD)/fault_,$(addsuffix .m,$(MODEL_PIPE_FAULTS))): $(MODEL_BUILD)/fault_%.m: model/tx_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed $(MODEL_FAULT_$*) $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/fault_%.caught: $(MODEL_BUILD)/fault_%.verifier
	rm -f $@
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/fault_$*.log 2>&1
	grep -A2 'error trace for' $(MODEL_BUILD)/fault_$*.log | tee $@
	grep -q -v '^\s*$$' $@

# TEST VECTORS
vectors:
	python3 model/gen_vectors.py --out tests/cases
