# Proof of the run controller's clipped-sample counter, its sticky flag and the lock grant. A run of
# the testbench reaches about 2^18 clipped samples, so the proof covers the counter's upper bits and
# its wrap past 2^32, from every state of the run controller.

RUN_CTRL_PROOF_DIR ?= build/formal
RUN_CTRL_RTL ?= rtl/scu_run_ctrl.sv

.PHONY: run-ctrl-proof

run-ctrl-proof:
	@rm -rf $(RUN_CTRL_PROOF_DIR)/run_ctrl_proof_prove $(RUN_CTRL_PROOF_DIR)/run_ctrl_proof_cover
	@mkdir -p $(RUN_CTRL_PROOF_DIR)
	@sed -e 's|@ROOT@|$(CURDIR)|g' -e 's|@RUN_CTRL_RTL@|$(abspath $(RUN_CTRL_RTL))|' \
	    tests/formal/run_ctrl_proof.sby > $(RUN_CTRL_PROOF_DIR)/run_ctrl_proof.sby
	@cd $(RUN_CTRL_PROOF_DIR) && sby -f run_ctrl_proof.sby > run_ctrl_proof.log 2>&1; status=$$?; \
	grep -h 'DONE (\|successful proof\|reached cover\|Assert failed' run_ctrl_proof.log \
	    | sed -e 's/^SBY *[0-9:]* //' -e 's/ at run_ctrl_proof.sv.*//'; \
	if [ $$status -eq 0 ]; then echo "run control proof: pass"; \
	else echo "run control proof: FAIL, see $(RUN_CTRL_PROOF_DIR)/run_ctrl_proof.log"; exit 1; fi
