# Murphi models of the drain link and the allocator pipeline, run outside CI

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODELS        := link pool banks
RUMUR         := rumur
RUMUR_FLAGS   := --threads 3 --deadlock-detection stuck
MODEL_CC      := cc -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model model-mutants $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A verifier that times out, crashes or finds an error fails the target.
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.bin
	@echo "model $*"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $* FAILED (exit $$status)"; exit 1; fi; \
	grep 'rules fired in' $(MODEL_BUILD)/$*.log | tail -n 1

# Each mutant changes one rule of a model and must be caught with the
# expected message. A substitution that no longer matches fails the target.
MUTANTS := link_epoch_only link_no_replay link_short_seq pool_event_update pool_local_check banks_contract_bound

link_epoch_only.model      := link
link_epoch_only.sed        := s/RESTART_FLAG: true;/RESTART_FLAG: false;/
link_epoch_only.expect     := status expects a page that was never sent

link_no_replay.model       := link
link_no_replay.sed         := /^procedure go_back/,/^end;/s/resend := 0;/resend := resend;/
link_no_replay.expect      := liveness property "newest page always completes once faults stop" violated

link_short_seq.model       := link
link_short_seq.sed         := s/SEQ_MOD: 7;/SEQ_MOD: 3;/
link_short_seq.expect      := page stored out of order or twice

pool_event_update.model    := pool
pool_event_update.sed      := s/NET_UPDATE: true;/NET_UPDATE: false;/
pool_event_update.expect   := invariant "reserve equals the true shortfall" failed

pool_local_check.model     := pool
pool_local_check.sed       := s/CENTRAL_CHECK: true;/CENTRAL_CHECK: false;/
pool_local_check.expect    := invariant "free covers the reserve" failed

banks_contract_bound.model  := banks
banks_contract_bound.sed    := s/EXACT_BOUND: true;/EXACT_BOUND: false;/
banks_contract_bound.expect := invariant "bank bound of the allocator contract" failed

.PHONY: $(MUTANTS:%=mutant-%)

model-mutants: $(MUTANTS:%=mutant-%)

$(MUTANTS:%=mutant-%): mutant-%:
	@echo "mutant $*"
	@mkdir -p $(MODEL_BUILD)
	@sed -e '$($*.sed)' $(MODEL_DIR)/$($*.model).m > $(MODEL_BUILD)/$*.m
	@if cmp -s $(MODEL_DIR)/$($*.model).m $(MODEL_BUILD)/$*.m; then echo "mutant $*: substitution did not apply"; exit 1; fi
	@$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@$(MODEL_CC) -o $(MODEL_BUILD)/$*.bin $(MODEL_BUILD)/$*.c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$*.bin > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$($*.expect)' $(MODEL_BUILD)/$*.log; then \
	  tail -n 20 $(MODEL_BUILD)/$*.log; echo "mutant $* NOT CAUGHT (exit $$status)"; exit 1; fi; \
	echo "mutant $* caught: $($*.expect)"

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.bin)
