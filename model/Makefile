# Model checks of the acknowledgment rules and the slice pipeline

BUILD ?= ../build/model
TIME_LIMIT ?= 300
FAULT ?= NONE

# The verifier takes its thread count when it is generated
RUMUR = rumur --threads 2 --value-type int16_t
CC = cc
CFLAGS = -O2 -mcx16

ACK_FAULTS = NO_STALE_CHECK WIDE_WINDOW NO_TIMER FIXED_CURSOR OLD_ACKS \
	UNSIGNED_DISTANCE NO_CLAMP TRIMMED_TWICE TIMER_NEWEST
VERSION_FAULTS = NO_LAST_WRITE_READ NO_LAST_WRITE_UPDATE NO_EXCLUSION
SCANNER_FAULTS = NO_TWO_AHEAD NO_DROP DROP_TRIMMED SPEC_CURSOR SPEC_OPEN

# The check that each fault must trip
expect_NO_STALE_CHECK = no packet is marked received before the receiver has it
expect_WIDE_WINDOW = every sent packet at or above floor owns its bitmap bit
expect_NO_TIMER = deadlock
expect_FIXED_CURSOR = hole requested twice
expect_OLD_ACKS = every sent packet at or above floor owns its bitmap bit
expect_UNSIGNED_DISTANCE = floor moves back
expect_NO_CLAMP = no hole is passed over by the scanner
expect_TRIMMED_TWICE = trimmed packet requested more than twice
expect_TIMER_NEWEST = liveness property "every packet sent can still be acknowledged" violated
expect_NO_LAST_WRITE_READ = macro data used although it was written on the edge it was read
expect_NO_LAST_WRITE_UPDATE = update stage sees an old word
expect_NO_EXCLUSION = exclusions differ from the events that selection cannot see
expect_NO_TWO_AHEAD = cursor differs from the sequential model
expect_NO_DROP = retransmit request differs from the sequential model
expect_DROP_TRIMMED = retransmit request differs from the sequential model
expect_SPEC_CURSOR = cursor differs from the sequential model
expect_SPEC_OPEN = cursor differs from the sequential model

# Build one run: $(1) run name, $(2) model, $(3) fault, $(4) scanner part
define build
	mkdir -p $(BUILD)
	sed -e 's/^  FAULT : NONE;/  FAULT : $(3);/' -e 's/^  SCANNER : false;/  SCANNER : $(4);/' \
	    $(2).m > $(BUILD)/$(1).m
	$(RUMUR) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# A run passes when the verifier finishes in time and finds no error
define verify
	$(call build,$(1),$(2),$(3),$(4))
	status=0; timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$(1).log; then \
	    echo "pass $(1): $$(grep -o '[0-9]* states, .* in [0-9]*s' $(BUILD)/$(1).log)"; \
	    echo "pass $(1)" >> $(BUILD)/results; \
	else \
	    echo "FAIL $(1): status $$status, see $(BUILD)/$(1).log"; \
	    echo "fail $(1)" >> $(BUILD)/results; exit 1; \
	fi
endef

# A fault run passes when the verifier stops in time on the expected check
define refute
	$(call build,$(1),$(2),$(3),$(4))
	status=0; timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qF '$(expect_$(3))' $(BUILD)/$(1).log; then \
	    echo "pass $(1): caught, $(expect_$(3))"; \
	    echo "pass $(1)" >> $(BUILD)/results; \
	else \
	    echo "FAIL $(1): not caught, status $$status, see $(BUILD)/$(1).log"; \
	    echo "fail $(1)" >> $(BUILD)/results; exit 1; \
	fi
endef

.NOTPARALLEL:
.PHONY: all fresh check faults summary clean ack_rules slice_pipeline slice_versions slice_scanner \
	$(ACK_FAULTS) $(VERSION_FAULTS) $(SCANNER_FAULTS)

all: fresh check faults summary

fresh:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results

check: ack_rules slice_pipeline

faults: $(ACK_FAULTS) $(VERSION_FAULTS) $(SCANNER_FAULTS)

# Models as they stand, or with one fault (make ack_rules FAULT=NO_TIMER)
ack_rules:
	$(call verify,ack_rules,ack_rules,$(FAULT),false)

slice_pipeline: slice_versions slice_scanner

slice_versions:
	$(call verify,slice_versions,slice_pipeline,$(FAULT),false)

slice_scanner:
	$(call verify,slice_scanner,slice_pipeline,$(FAULT),true)

# Each fault must be caught
$(ACK_FAULTS):
	$(call refute,ack_rules.$@,ack_rules,$@,false)

$(VERSION_FAULTS):
	$(call refute,slice_versions.$@,slice_pipeline,$@,false)

$(SCANNER_FAULTS):
	$(call refute,slice_scanner.$@,slice_pipeline,$@,true)

summary:
	@echo "models: $$(grep -c '^pass' $(BUILD)/results) passed, $$(grep -c '^fail' $(BUILD)/results) failed"
	@rm -f $(BUILD)/results

clean:
	rm -rf $(BUILD)
