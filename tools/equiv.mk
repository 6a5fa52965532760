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

# Spare flops at ports of their own
# Nothing reads a spare flop's QN, so no compare point reaches it, and a
# netlist with a spare flop's D tied high or its clock tied low still passes.
# Each spare flop's QN therefore leaves both designs at a port named after
# the flop, which makes its D and clock part of the proof. Both designs must
# hold the same spare flops, and at least one.
define EQUIV_SPARE_PORTS
import re, sys

flop = re.compile(r"^(\s*\S+\s+\\?(g_spare\[(\d+)\]\.u_group\.g_ff\[(\d+)\]\.u_ff)\s+\()(.*?)(\);)", re.M | re.S)
found = []
for path in sys.argv[1:]:
    text = open(path).read()
    head, body = text.split(");", 1)
    ports = {}
    assigns = []

    def observe(match):
        port = "spare_qn_%s_%s" % (match.group(3), match.group(4))
        pins = match.group(5)
        qn = re.findall(r"\.QN\(\s*([^()]*?)\s*\)", pins)
        if len(qn) != 1:
            sys.exit("spare flop %s has no single QN pin in %s" % (match.group(2), path))
        if qn[0]:
            assigns.append("  assign %s = %s;\n" % (port, qn[0]))
        else:
            pins = re.sub(r"\.QN\(\s*\)", ".QN(%s)" % port, pins)
        ports[match.group(2)] = port
        return match.group(1) + pins + match.group(6)

    body = flop.sub(observe, body)
    if not ports:
        sys.exit("no spare flop in " + path)
    names = sorted(ports.values())
    head += "".join(", " + port for port in names)
    body = "".join("\n  output %s;" % port for port in names) + body
    body, end = body.rsplit("endmodule", 1)
    open(path, "w").write(head + ");" + body + "".join(assigns) + "endmodule" + end)
    found.append(sorted(ports))

if found[0] != found[1]:
    sys.exit("the spare flops of %s and %s differ" % tuple(sys.argv[1:]))
print("spare flops compared at their own ports: %d" % len(found[0]))
endef
export EQUIV_SPARE_PORTS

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
	@python3 -c "$$$$EQUIV_SPARE_PORTS" build/$(1)/equiv/ref.v build/$(1)/equiv/net.v >build/$(1)/equiv/spares.txt \
	    || { echo "equivalence of $(1) failed"; exit 1; }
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
	@cat build/$(1)/equiv/spares.txt

.PHONY: equiv-$(1)
endef

comma := ,
rparen := )
$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

# Final netlists against their RTL
# The layout resizes and swaps Vt, so every Vt is read. Each run starts in
# an empty build/equiv/NAME and works in its real folder, with its inputs in in/.
equiv_final_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(equiv_lib_dir)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
    $(foreach macro,$(equiv_macros_$(1)),$(equiv_lib_dir)/$(macro).lib)
equiv_list = $(subst $(eval) ,$(comma) ,$(strip $(1)))
EQUIV_BUDGET_S ?= 3600
EQUIV_BUDGET_GB ?= 12
EQUIV_FINAL_NETLIST ?= build/$(LEVEL)/rev_$(REV)/6_final.v
EQUIV_FINAL_DIR ?= build/equiv/$(LEVEL)-$(REV)
EQUIV_FINAL_RTL ?= $(rtl_list_$(LEVEL))
EQUIV_FINAL_ROOT ?= .
EQUIV_FINAL_STAGES ?= build/$(LEVEL)/synth/stages

# $(1) folder, $(2) name in the messages
define equiv_run
	@cd $$(realpath $(1)) && { eqcheck --config proof.yaml >proof.out 2>&1; echo $$? >proof.exit; }
	@$(PYTHON) tools/equiv.py verdict $(1)/proof.json --exit $$(cat $(1)/proof.exit) --name "$(2)"
endef

# $(1) folder, $(2) level, $(3) RTL file list, $(4) its root, $(5) netlist, $(6) synthesis stages, $(7) name
define equiv_against_rtl
	@test -f $(5) || { echo "$(7): no netlist $(5)"; exit 1; }
	@test -d $(6) || { echo "$(7): no synthesis stages $(6)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "$(7): $(5) against $(3), in $(1)"
	@sources=$$($(PYTHON) tools/equiv.py sources $(3) --root $(4)) || exit 1; \
	  gatesyn ref --top $(2) $(addprefix --lib ,$(call equiv_final_libs,$(2))) $(equiv_boxes_$(2)) --ignore-assertions \
	    --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $$sources >$(1)/ref.log 2>&1 \
	  || { grep -h ERROR $(1)/ref.log; echo "$(7): no reference"; exit 1; }
	@$(PYTHON) tools/equiv.py netlist $(5) $(1)/in/net.v --remove-port scan_out
	@python3 -c "$$EQUIV_SPARE_PORTS" $(1)/in/ref.v $(1)/in/net.v >$(1)/spares.txt || { echo "$(7): spare flops"; exit 1; }
	@cp -r $(6) $(1)/in/stages
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(2)'" \
	    "verilog_design2_top: '$(2)'" \
	    "liberty_files: [$(call equiv_list,$(call equiv_final_libs,$(2)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: $(equiv_clocks_$(2))" \
	    $(if $(filter rxl_top,$(2)),"control_rule: off") \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: 4" \
	    "budget_wall_s: $(EQUIV_BUDGET_S)" \
	    "budget_rss_gb: $(EQUIV_BUDGET_GB)" \
	    "report_json: 'proof.json'" \
	    "log_file: 'proof.log'" \
	    >$(1)/proof.yaml
	$(call equiv_run,$(1),$(7))
	@cat $(1)/spares.txt
endef

equiv-final:
	$(call equiv_against_rtl,$(EQUIV_FINAL_DIR),$(LEVEL),$(EQUIV_FINAL_RTL),$(EQUIV_FINAL_ROOT),$(EQUIV_FINAL_NETLIST),$(EQUIV_FINAL_STAGES),$(LEVEL) rev $(REV))

# Faults that the proofs must catch
# Each fault changes one gate in a copy of a final netlist. The gate is found
# in that netlist when the target runs, as the nearest gate of one family in
# the input cone of a named register, so a new layout needs no new names. A
# query that finds nothing stops the target. The sublink is revision A's, the
# demux and the top are REV's. Each netlist must pass unchanged first.
EQUIV_FAULTS_DIR := build/equiv/faults
EQUIV_FAULTS_TOP ?= build/rxl_top/rev_$(REV)/6_final.v
EQUIV_FAULTS_TOP_RTL ?= $(rtl_list_rxl_top)
EQUIV_FAULTS_TOP_ROOT ?= .
EQUIV_FAULTS_TOP_STAGES ?= build/rxl_top/synth/stages

# The spare fault moves one input of a spare cell in use to its group's
# tie-low net: any (the first spare gate in use), an instance name, or none.
# A layout from the RTL uses no spare cell, so it is none unless named.
EQUIV_FAULTS_SPARE ?= none

equiv_faults_netlist_rxl_sublink = build/rxl_sublink/rev_a/6_final.v
equiv_faults_netlist_rxl_demux = build/rxl_demux/rev_$(REV)/6_final.v
equiv_faults_netlist_rxl_top = $(EQUIV_FAULTS_TOP)
equiv_faults_rev_rxl_sublink = a
equiv_faults_rev_rxl_demux = $(REV)
equiv_faults_rev_rxl_top = $(REV)
equiv_faults_reference_rxl_top = EQUIV_FINAL_RTL='$(EQUIV_FAULTS_TOP_RTL)' EQUIV_FINAL_ROOT='$(EQUIV_FAULTS_TOP_ROOT)' \
  EQUIV_FINAL_STAGES='$(EQUIV_FAULTS_TOP_STAGES)'

# name, level and query: an inverted XOR in the sublink's FIFO flags, an AND
# for an OR in a demux bank's write slot, an OR for an AND in the ring's
# output and an inverted XOR in the top's CRC, and the spare fault. The
# sublink's CRC and FIFO pointers are no place for a fault: their data starts
# unknown, and a changed gate there ended the proof with no answer after
# about 380 s.
equiv_faults = \
  "sublink_flags rxl_sublink --cone u_fifo\.flags\[ --swap-cell XOR2=XNOR2" \
  "demux_write_slot rxl_demux --cone u_bank\.write_slot\[ --swap-cell OR2=AND2" \
  "top_ring_out rxl_top --cone u_ring\.ring_out_data\[ --swap-cell AND3=OR3" \
  "top_crc rxl_top --cone u_crc_combine\.remainder\[ --swap-cell XOR2=XNOR2" \
  $(if $(filter-out none,$(EQUIV_FAULTS_SPARE)),"top_spare rxl_top --spare $(filter-out any,$(EQUIV_FAULTS_SPARE))")

# $(1) level, $(2) netlist, $(3) folder: shell lines of one proof, its log in $(3).log
equiv_faults_proof = $(MAKE) --no-print-directory equiv-final LEVEL=$(1) REV=$(equiv_faults_rev_$(1)) \
  EQUIV_FINAL_NETLIST=$(2) EQUIV_FINAL_DIR=$(3) $(equiv_faults_reference_$(1)) >$(3).log 2>&1

equiv-faults:
	@rm -rf $(EQUIV_FAULTS_DIR) && mkdir -p $(EQUIV_FAULTS_DIR)
	@status=0; \
	$(foreach level,$(LEVELS), \
	if $(call equiv_faults_proof,$(level),$(equiv_faults_netlist_$(level)),$(EQUIV_FAULTS_DIR)/$(level)); then \
	  echo "$(level): $(equiv_faults_netlist_$(level)) passes unchanged"; \
	else tail -3 $(EQUIV_FAULTS_DIR)/$(level).log; echo "$(level): $(equiv_faults_netlist_$(level)) FAILS unchanged"; status=1; fi;) \
	for fault in $(equiv_faults); do \
	  set -f; set -- $$fault; set +f; name=$$1; level=$$2; shift 2; \
	  case $$level in $(foreach level,$(LEVELS),$(level)$(rparen) netlist=$(equiv_faults_netlist_$(level));;) esac; \
	  if ! $(PYTHON) tools/equiv.py fault $$netlist $(EQUIV_FAULTS_DIR)/$$name.v --name $$name "$$@" \
	      $(addprefix --lib ,$(call equiv_final_libs,rxl_top)); then \
	    echo "$$name: no fault made in $$netlist"; status=1; continue; fi; \
	  case $$level in \
	  $(foreach level,$(LEVELS),$(level)$(rparen) $(call equiv_faults_proof,$(level),$(EQUIV_FAULTS_DIR)/$$name.v,$(EQUIV_FAULTS_DIR)/$$name);;) \
	  esac; \
	  if [ $$? != 0 ] && grep -q -F NOT-EQUIVALENT $(EQUIV_FAULTS_DIR)/$$name.log; then echo "$$name: fails, as it must"; \
	    sed -n 's/^.*: \(the designs differ\)/  \1/p' $(EQUIV_FAULTS_DIR)/$$name.log; \
	  else echo "$$name: MISSED, see $(EQUIV_FAULTS_DIR)/$$name.log"; status=1; fi; \
	done; \
	$(if $(filter none,$(EQUIV_FAULTS_SPARE)),echo "top_spare: not run$(comma) as EQUIV_FAULTS_SPARE is none";) \
	exit $$status

.PHONY: equiv-final equiv-faults
