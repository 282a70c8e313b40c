MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16 -pthread

.PHONY: model model-mutants

# VERIFIERS
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

# MODEL RUNS
# A run passes only when the verifier exits cleanly within the time limit,
# reports no error and hits every cover.
model: $(MODEL_BUILD)/messages.verifier $(MODEL_BUILD)/pipeline.verifier
	@for name in messages pipeline; do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1 \
	     && grep -q 'No error found' $$log && ! grep -q 'not hit' $$log; then \
	    echo "model $$name: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log)"; \
	  else \
	    echo "model $$name: FAIL, see $$log"; \
	    exit 1; \
	  fi; \
	done

# MUTANTS
# Each mutant breaks one rule of a model. It must fail with the named check,
# which shows that the check can fail.
MODEL_MUTANTS := \
  recall-ignores-fill writeback-miss-dropped responses-reordered \
  write-kept-old-data shared-hit-granted-exclusive shared-hit-keeps-owner-state \
  home-snoop-waits-for-fill acknowledge-waits-for-requests \
  interlock-too-short lru-not-written hit-never-found victim-way-swapped \
  slot-picked-while-busy slot-match-ignored recall-not-sent acknowledge-repeated \
  youngest-issued-first

recall-ignores-fill.model := messages
recall-ignores-fill.edit := s/return recall.busy \& recall.snoop\[c\] \& !cache\[c\]\[recall.line\].granted;/return recall.busy \& recall.snoop[c];/
recall-ignores-fill.expect := filter is inclusive

writeback-miss-dropped.model := messages
writeback-miss-dropped.edit := s/if status = HIT | invalidating(c, l) then/if status = HIT then/
writeback-miss-dropped.expect := read returns stale data

responses-reordered.model := messages
responses-reordered.edit := s/return snoopResponse\[c\]\[l\].valid \& !snoopResponse\[c\]\[l\].behindRecall;/return snoopResponse[c][l].valid;/
responses-reordered.expect := read returns stale data

write-kept-old-data.model := messages
write-kept-old-data.edit := s/^    cache\[c\]\[l\].data := latest\[l\];/    cache[c][l].data := cache[c][l].data;/
write-kept-old-data.expect := every copy holds the latest data

shared-hit-keeps-owner-state.model := messages
shared-hit-keeps-owner-state.edit := s/        filter\[l\].state := FILTER_SHARED;/        filter[l].state := filter[l].state;/
shared-hit-keeps-owner-state.expect := exclusive or modified line has one sharer

shared-hit-granted-exclusive.model := messages
shared-hit-granted-exclusive.edit := s/    t.grant := SHARED;/    t.grant := EXCLUSIVE;/
shared-hit-granted-exclusive.expect := at most one owner

home-snoop-waits-for-fill.model := messages
home-snoop-waits-for-fill.edit := s/return snoop\[c\]\[l\] != NO_SNOOP;/return snoop[c][l] != NO_SNOOP \& !cache[c][l].granted;/
home-snoop-waits-for-fill.expect := a waiting request always has a way forward

acknowledge-waits-for-requests.model := messages
acknowledge-waits-for-requests.edit := s/return recall.acknowledge;/return recall.acknowledge \& !exists c: Core do exists l: Line do request[c][l].valid end end;/
acknowledge-waits-for-requests.expect := a waiting request always has a way forward

interlock-too-short.model := pipeline
interlock-too-short.edit := s/| inSet(out) | inSet(wr);/;/
interlock-too-short.expect := request reads the set before an earlier write

lru-not-written.model := pipeline
lru-not-written.edit := s/lru := wr.lruNext;/lru := lru;/
lru-not-written.expect := pseudo-LRU bit misses an earlier request

hit-never-found.model := pipeline
hit-never-found.edit := s/if !hit \& holds(s.word\[v\], r.line) then/if false then/
hit-never-found.expect := one line in one way

victim-way-swapped.model := pipeline
victim-way-swapped.edit := s/s.victim := s.word\[way\].tag;/s.victim := s.word[1 - way].tag;/
victim-way-swapped.expect := a set line is in the set or in a recall slot, never both

slot-picked-while-busy.model := pipeline
slot-picked-while-busy.edit := s/if !free \& !slots\[t\].busy then/if !free then/
slot-picked-while-busy.expect := recall slot allocated twice

slot-match-ignored.model := pipeline
slot-match-ignored.edit := s/if lineRecalling(r.line) then/if false then/
slot-match-ignored.expect := request to a line in a busy recall slot is performed

recall-not-sent.model := pipeline
recall-not-sent.edit := s/if out.recall then/if out.recall \& !out.request.other then/
recall-not-sent.expect := every busy slot has its recall on the way or sent

acknowledge-repeated.model := pipeline
acknowledge-repeated.edit := s/a = 2 | (slots\[a\].busy \& slots\[a\].sent)/a = 2 | !slots[a].busy | slots[a].sent/
acknowledge-repeated.expect := recall slot freed twice

youngest-issued-first.model := pipeline
youngest-issued-first.edit := s/QUEUE_DEPTH: 1;/QUEUE_DEPTH: 2;/; s/head := queue\[0\];/head := queue[QUEUE_DEPTH - 1]; if !head.valid then head := queue[0]; end;/; s/if p < QUEUE_DEPTH - 1 then/if p < QUEUE_DEPTH - 1 \& !queue[QUEUE_DEPTH - 1].valid then/
youngest-issued-first.expect := response overtakes an earlier request to its line

model-mutants: model/messages.m model/pipeline.m
	@mkdir -p $(MODEL_BUILD)/mutants
	@$(foreach m,$(MODEL_MUTANTS),$(call model_mutant,$(m)))

# edit, build and run one mutant; the edit must change the model
define model_mutant
set -e; \
base=$(MODEL_BUILD)/mutants/$(1); \
sed -e '$($(1).edit)' model/$($(1).model).m > $$base.m; \
if cmp -s model/$($(1).model).m $$base.m; then echo "mutant $(1): edit did not apply"; exit 1; fi; \
$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m; \
$(MODEL_CC) -o $$base $$base.c; \
if timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; then status=0; else status=$$?; fi; \
if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '$($(1).expect)' $$base.log; then \
  echo "mutant $(1): killed by \"$($(1).expect)\""; \
else \
  echo "mutant $(1): SURVIVED, see $$base.log"; exit 1; \
fi;
endef
