# Global-route congestion of a placed level, drawn by OpenROAD from its DEF

congestion-image: $(this_dir)/4_place.def
	@mkdir -p runs/img
	@echo "congestion of $(LEVEL) revision $(REV) in runs/img/$(LEVEL)$(if $(filter b,$(REV)),_b)_congestion.png"
	@$(this_env) DEF_FILE=$(this_dir)/4_place.def IMAGE_FILE=runs/img/$(LEVEL)$(if $(filter b,$(REV)),_b)_congestion.png \
	  MAX_LAYER=$(if $(filter rxl_top,$(LEVEL)),M7,M6) IMAGE_RESOLUTION=$(if $(filter rxl_sublink,$(LEVEL)),0.16,0.5) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(PNR_THREADS) -log $(this_dir)/logs/congestion_image.log flow/congestion_image.tcl >/dev/null

.PHONY: congestion-image

# The sign-off command's static drop over a top, one picture a net, drawn red
# at the drop that the release 1.1 tops reached
IR_RUN ?= rxl_top-$(REV)
IR_TOP_DEF ?= build/rxl_top/rev_$(REV)/6_final.def
IR_FULL_SCALE_MV := 28

ir-image:
	@mkdir -p runs/img
	@$(foreach net,VDD VSS,$(PYTHON) flow/ir_image.py --voltage build/signoff/$(IR_RUN)/ir/$(net).voltage.csv \
	  --def $(IR_TOP_DEF) --supply $(if $(filter VDD,$(net)),0.7,0) --full-scale-mv $(IR_FULL_SCALE_MV) \
	  --lef build/rxl_sublink/rev_a/rxl_sublink.lef --lef build/rxl_demux/rev_$(REV)/rxl_demux.lef \
	  --out runs/img/$(subst -,_,$(IR_RUN))_ir_$(net).png &&) true

.PHONY: ir-image

# The top's M7 supply straps and V6 arrays
grid-image: build/rxl_top/rev_$(REV)/6_final.def
	@mkdir -p runs/img
	@echo "supply grid of rxl_top revision $(REV) in runs/img/rxl_top$(if $(filter b,$(REV)),_b)_grid.png"
	@$(rxl_top_$(REV)_env) DEF_FILE=build/rxl_top/rev_$(REV)/6_final.def GRID_VIEW=1 \
	  IMAGE_FILE=runs/img/rxl_top$(if $(filter b,$(REV)),_b)_grid.png IMAGE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(PNR_THREADS) -log build/rxl_top/rev_$(REV)/logs/grid_image.log flow/image.tcl >/dev/null

.PHONY: grid-image

# Every cell of a routed level with the spare groups marked
spares-image: $(this_dir)/6_final.def
	@mkdir -p runs/img
	@echo "spare groups of $(LEVEL) revision $(REV) in runs/img/$(LEVEL)$(if $(filter b,$(REV)),_b)_spares.png"
	@$(this_env) DEF_FILE=$(this_dir)/6_final.def SPARE_VIEW=1 \
	  IMAGE_FILE=runs/img/$(LEVEL)$(if $(filter b,$(REV)),_b)_spares.png IMAGE_RESOLUTION=$(if $(filter rxl_sublink,$(LEVEL)),0.12,0.4) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(PNR_THREADS) -log $(this_dir)/logs/spares_image.log flow/image.tcl >/dev/null

.PHONY: spares-image
