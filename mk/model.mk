# Protocol model check (Murphi models in murphi/, run by rumur outside CI)

MODEL_DIR := build/model
MODEL_LIMIT := 300
MODEL_THREADS := 2
MODELS := link release

RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --set-capacity 268435456
MODEL_CFLAGS := -O2 -mcx16

# Known-bad variants. Each one edits a copy of a model with sed and must fail
# with the message given, so that every check is seen to fire.
MUTANTS := link-withdraw link-replay-credit link-null-slot link-stale-total \
           link-narrow-seq link-no-timer link-no-training-request \
           release-r1 release-bypass release-skew release-no-training-request

link-withdraw.model := link
link-withdraw.edit := /A request still waiting here/,/undefine request_seq;/d
link-withdraw.expect := replay request outside

link-replay-credit.model := link
link-replay-credit.edit := /rule "far end resends a flit"/,/==>/ s/link_fill < LINK_DEPTH/link_fill < LINK_DEPTH \& slot_credit > 0/; /f.packets := buffer\[send\];/a\  slot_credit := slot_credit - 1;
link-replay-credit.expect := slot credits are conserved

link-null-slot.model := link
link-null-slot.edit := /^  if !f.data then$$/a\    slot_pending[0] := 1;
link-null-slot.expect := slot credits are conserved

link-stale-total.model := link
link-stale-total.edit := s/^  STALE_RESEND : false;/  STALE_RESEND : true;/
link-stale-total.expect := taken acknowledge total is ahead of the far end

link-narrow-seq.model := link
link-narrow-seq.edit := s/^  SEQ_MOD      : 4;/  SEQ_MOD      : 2;/
link-narrow-seq.expect := accepted flit is not the next one

link-no-timer.model := link
link-no-timer.edit := /^rule "re-request timer expires"/,/^end;/ s/^  replay_wait$$/  false/
link-no-timer.expect := liveness property "link drains" violated

link-no-training-request.model := link
link-no-training-request.edit := /if fate = LOST then/,/return;/ s/raise_request();//
link-no-training-request.expect := liveness property "link drains" violated

release-r1.model := release
release-r1.edit := /release decision from the E5 flags/,/endfor/ s/if sublink\[k\].rd_en != NO_POP then/if false then/
release-r1.expect := pop of an empty FIFO

release-bypass.model := release
release-bypass.edit := s/class := accepted_last ? e10.class_next : e10.class_now;/class := e10.class_now;/
release-bypass.expect := accepted flit is not the next one

release-skew.model := release
release-skew.edit := s/^  SKEW       : 1;/  SKEW       : 2;/
release-skew.expect := FIFO overflow

release-no-training-request.model := release
release-no-training-request.edit := /if !aligned & all_marker then/,/endif/ s/raise := true;//
release-no-training-request.expect := liveness property "every sequenced flit is accepted" violated

model: $(MODELS:%=$(MODEL_DIR)/%.pass) $(MUTANTS:%=$(MODEL_DIR)/%.caught)
	@echo "model: $(words $(MODELS)) models passed, $(words $(MUTANTS)) known-bad variants caught"

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null

$(MODEL_DIR):
	mkdir -p $@

# models

$(MODEL_DIR)/%.c: murphi/%.m mk/model.mk | model-tools $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@echo "model $*: running, limit $(MODEL_LIMIT) s"
	@status=0; /usr/bin/time -f "elapsed %e s, %M kB" timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	tail -n 4 $(MODEL_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time limit of $(MODEL_LIMIT) s reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -m 1 -A 2 "error trace for\|violated" $(MODEL_DIR)/$*.log; echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; fi
	@grep "states, " $(MODEL_DIR)/$*.log > $@
	@echo "model $*: pass, `cat $@`"

# known-bad variants

$(MODEL_DIR)/mutant-%.m: murphi/*.m mk/model.mk | $(MODEL_DIR)
	sed -e '$($*.edit)' murphi/$($*.model).m > $@
	@if cmp -s $@ murphi/$($*.model).m; then echo "mutant $*: edit matched nothing"; rm -f $@; exit 1; fi

$(MODEL_DIR)/mutant-%.c: $(MODEL_DIR)/mutant-%.m | model-tools
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.caught: $(MODEL_DIR)/mutant-%.bin
	@rm -f $@
	@echo "mutant $*: running, limit $(MODEL_LIMIT) s"
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/mutant-$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "mutant $*: FAIL, time limit of $(MODEL_LIMIT) s reached"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q '$($*.expect)' $(MODEL_DIR)/mutant-$*.log; then \
	  echo 'mutant $*: FAIL, not caught with: $($*.expect)'; exit 1; fi
	@grep -m 1 '$($*.expect)' $(MODEL_DIR)/mutant-$*.log > $@
	@echo "mutant $*: caught, `cat $@`"

.PHONY: model model-tools
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin $(MODEL_DIR)/mutant-%.m
