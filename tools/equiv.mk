# Equivalence of each level's netlist with its RTL, by gatesyn's reference and eqcheck

EQUIV_NETLIST ?= synth/$(1).v
equiv_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
equiv_libs := $(foreach vt,RVT LVT,$(addprefix $(equiv_lib_dir)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
equiv_macros_rxl_top :=
equiv_macros_rxl_sublink := fakeregfile_64x64
equiv_macros_rxl_demux := fakeregfile_128x64
equiv_boxes_rxl_top := --blackbox rxl_sublink --blackbox rxl_demux
equiv_clocks_rxl_top := [core_clk, ring_clk]
equiv_clocks_rxl_sublink := [core_clk]
equiv_clocks_rxl_demux := [core_clk]

# eqcheck refuses links and inputs in its own folder, so it runs in the real
# folder of build/LEVEL with the reference in equiv/ and the netlist in synth/.
# The scan outputs leave both designs and scan_en is held at 0, because the
# chains are stitched after synthesis.
define equiv_level
equiv-$(1): build/$(1)/synth/$(1).v
	@mkdir -p build/$(1)/equiv
	@echo "equivalence of $(1): reference, netlist without scan_out, job, eqcheck in build/$(1)/equiv"
	@gatesyn ref --top $(1) $(addprefix --lib ,$(equiv_libs) $(foreach macro,$(equiv_macros_$(1)),$(equiv_lib_dir)/$(macro).lib)) \
	    $(equiv_boxes_$(1)) --ignore-assertions --remove-port scan_out --findings build/$(1)/equiv/ref.findings \
	    -o build/$(1)/equiv/ref.v $$$$(grep -v -e '^\s*$$$$' -e '^\s*//' -e '^\s*#' $$(rtl_list_$(1))) 2>build/$(1)/equiv/ref.log \
	    || { grep ERROR build/$(1)/equiv/ref.log; echo "reference of $(1) failed"; exit 1; }
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head, body = text.split(");", 1); \
	    head, found = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1); \
	    body, declared = re.subn(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1); \
	    found and declared or sys.exit("no scan_out port in " + sys.argv[1]); \
	    open(sys.argv[2], "w").write(head + ");" + body)' build/$(1)/$(EQUIV_NETLIST) build/$(1)/equiv/net.v
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['equiv/ref.v', 'equiv/ref.v.boxes']" \
	    "  - ['equiv/net.v', 'equiv/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(equiv_libs) $(foreach macro,$(equiv_macros_$(1)),$(equiv_lib_dir)/$(macro).lib)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: $(equiv_clocks_$(1))" \
	    $(if $(filter rxl_top,$(1)),"control_rule: off") \
	    "constants: {scan_en: 0}" \
	    "hints: ['synth/stages']" \
	    "threads: 4" \
	    "budget_wall_s: 3600" \
	    "report_json: 'equiv/report.json'" \
	    "log_file: 'equiv/eqcheck.log'" \
	    >build/$(1)/equiv/job.yaml
	@cd $$$$(realpath build/$(1)) && eqcheck --config equiv/job.yaml >equiv/eqcheck.out 2>&1 \
	    || { tail -5 equiv/eqcheck.out; echo "equivalence of $(1) failed"; exit 1; }
	@grep -o "Verdict: [A-Z]*[^:]*" build/$(1)/equiv/eqcheck.out

.PHONY: equiv-$(1)
endef

comma := ,
$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))
