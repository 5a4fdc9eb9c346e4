# Equivalence of the placed netlist with the RTL (eqcheck)

EQ_STAGE ?= detail_place
EQ_DIR = $(RESULTS)/eqcheck
EQ_WALL ?= 900
EQ_LIBS = $(foreach vt,LVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real folder with everything it reads copied into in/.
.PHONY: eqcheck
eqcheck: $(RESULTS)/$(EQ_STAGE).odb
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(BLOCK) -G SMOOTH_TAPS=$(SMOOTH_TAPS) --threads $(THREADS) \
	    $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --blackbox ,$(MACROS)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v -f $(RTL_LIST)
	EQ_DB=$< EQ_NETLIST=$(EQ_DIR)/in/net.v laypnr -exit tools/eqcheck_netlist.tcl > $(EQ_DIR)/netlist.log
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ sed -e 's|@TOP@|$(BLOCK)|' -e 's|@WALL@|$(EQ_WALL)|' -e 's|@THREADS@|$(THREADS)|' \
	    tools/eqcheck_job.yaml.in; \
	  echo 'liberty_files:'; \
	  printf "  - '%s'\n" $(EQ_LIBS); } > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml

.PHONY: equivalence
equivalence: eqcheck
