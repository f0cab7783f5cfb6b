TOP := adare_wpc
TOP_DIR := $(BUILD)/$(TOP)

# synthesis
# The lane is read for its ports alone and stays a black box until its
# layout gives Liberty views. The SRAMs come from their Liberty.
TOP_DESIGN := design.json
TOP_RTL := $(shell $(PYTHON) scripts/design_files.py $(TOP_DESIGN))
TOP_SDC_COMPUTE := constraints/adare_wpc_compute.sdc
TOP_SDC_SOURCES := $(wildcard constraints/adare_wpc_*.sdc)
TOP_CLOCK_GATE := ICGx2_ASAP7_75t_R
TOP_CLOCK_GATE_MIN_BITS := 4

# kit cells that the clock controls and the SRAM wrappers instantiate, kept as written
TOP_DONT_TOUCH := u_clock_ctrl.*.u_icg \
                  u_clock_ctrl.u_eng_mux.u_sys_stage \
                  u_clock_ctrl.u_eng_mux.u_clear_gate \
                  u_clock_ctrl.u_eng_mux.u_combine \
                  u_clock_ctrl.u_eng_mux.u_test_stage \
                  u_clock_ctrl.*_test_mux.u_* \
                  u_capture.u_acc_ram*.u_*_gate.u_icg \
                  u_results.u_res_ram*.u_gate.u_icg \
                  u_regs.u_revision.g_bit*.u_tie
