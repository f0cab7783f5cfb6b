TOP := adare_wpc

# layout
# Both tops place the same netlist. TOP_NAME=adare_wpc_sq builds the
# derivative in its own folder, from its own design file and the settings
# of flow/adare_wpc_sq.mk. TOP_TRIAL gives a trial layout a folder of its
# own beside the lane's.
TOP_NAME ?= $(TOP)
TOP_TRIAL ?=
TOP_DIR := $(BUILD)/$(TOP_NAME)$(TOP_TRIAL)
TOP_FLOW := flow/$(TOP_NAME)
TOP_DERIVATIVES := $(if $(filter $(TOP),$(TOP_NAME)),adare_wpc_sq)
# A derivative's ECOs are built in a folder of their own, since an ECO's
# patched RTL, base timing and sign-off belong to one layout.
ECO_ROOT := $(BUILD)/eco$(if $(filter $(TOP),$(TOP_NAME)),,/$(TOP_NAME))

# synthesis
# The lane is read for its ports alone and stays a black box until its
# layout gives Liberty views. The SRAMs come from their Liberty.
TOP_DESIGN := $(if $(filter $(TOP),$(TOP_NAME)),design.json,designs/$(TOP_NAME).json)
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
