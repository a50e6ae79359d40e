# Rules of the four-lane top level that run laypnr on its own report scripts, included by
# x4/x4.mk
ifeq ($(BLOCK),hurley_sova_x4)
# setup and hold of a stage by the levels that each path joins (make levels-5_cts)
levels-%: $(FLOW_DIR)/reports/%_levels.txt ;
.PRECIOUS: $(FLOW_DIR)/reports/%_levels.txt
$(FLOW_DIR)/reports/%_levels.txt: $(FLOW_DIR)/%.odb flow/hurley_sova_x4/level_timing.tcl $(FLOW_COMMON)
	$(call run_logged,$(FLOW_ENV) STAGE=$* $(LAYPNR) flow/hurley_sova_x4/level_timing.tcl,$(FLOW_DIR)/logs/levels_$*.log)

.PHONY: channel
channel: $(FLOW_DIR)/reports/channel_usage.txt $(FLOW_DIR)/channel.png
$(FLOW_DIR)/reports/channel_usage.txt: $(FLOW_DIR)/4_place.odb flow/hurley_sova_x4/channel.tcl $(FLOW_COMMON)
	$(call run_logged,$(FLOW_ENV) $(LAYPNR) flow/hurley_sova_x4/channel.tcl,$(FLOW_DIR)/logs/channel.log)
$(FLOW_DIR)/channel.png: $(FLOW_DIR)/4_place.odb flow/hurley_sova_x4/channel_picture.tcl
	$(call run_logged,$(FLOW_ENV) DEF=$(FLOW_DIR)/4_place.def IMAGE=$@ IMAGE_WIDTH=1400 $(OPENROAD) \
	  flow/hurley_sova_x4/channel_picture.tcl,$(FLOW_DIR)/logs/channel_picture.log)
endif
