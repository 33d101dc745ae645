# clock ECO on release 1.1's final database
CLOCK_ECO_BUILD := $(FLOW_BUILD)/clock_eco
CLOCK_ECO_FINAL := $(CLOCK_ECO_BUILD)/final/7_final.odb
CLOCK_ECO_GDS := $(CLOCK_ECO_BUILD)/final/7_final.gds
# The router's results repeat at a fixed thread count, and the ECO has its own.
CLOCK_ECO_THREADS ?= 8
CLOCK_ECO_CORNERS := SS FF

.PHONY: clock-eco clock-eco-common clock-eco-branches clock-eco-macros

clock-eco-common: $(CLOCK_ECO_BUILD)/7_1_common.odb

# step 1: the common segment. The port buffer takes the SLVT flavour and the
# root net, 92 um of minimum M5 from the port buffer to the two tree roots,
# moves to 0.16 um wires on M6 and M7.
CLOCK_ECO_STEP1 := CLOCK_ECO_SWAP="clkbuf_port16064 BUFx24_ASAP7_75t_SL" CLOCK_ECO_WIDE="clkbuf_port16064" \
	CLOCK_ECO_TAPS="" CLOCK_ECO_KEEP=0 CLOCK_ECO_SPLIT=""

clock_eco_env = $(1) CLOCK_ECO_IN=$(2) CLOCK_ECO_OUT=$(CLOCK_ECO_BUILD)/$(3)
clock_eco_run = mkdir -p $(CLOCK_ECO_BUILD)/logs && start=$$(date +%s) && \
	{ env $(call clock_eco_env,$(1),$(2),$(3)) openroad -no_init -no_splash -exit -threads $(CLOCK_ECO_THREADS) \
		$(or $(4),flow/clock_eco.tcl) > $(CLOCK_ECO_BUILD)/logs/$(3).log 2>&1 || { tail -30 $(CLOCK_ECO_BUILD)/logs/$(3).log; exit 1; }; } && \
	echo "$(3) $$(( $$(date +%s) - start )) s" > $(CLOCK_ECO_BUILD)/logs/$(3).time

$(CLOCK_ECO_BUILD)/keys/7_1_common: $(FINAL_BUILD)/6_final.odb flow/clock_eco.tcl flow/corners.tcl flow/settings.tcl \
		constraints/flow.sdc FORCE
	$(call KEY,$(DONT_USE_CELLS) $(CLOCK_ECO_THREADS) $(CLOCK_ECO_STEP1))

$(CLOCK_ECO_BUILD)/7_1_common.odb: $(CLOCK_ECO_BUILD)/keys/7_1_common
	$(call clock_eco_run,$(CLOCK_ECO_STEP1),$(FINAL_BUILD)/6_final.odb,7_1_common)

# step 2: late branches. After step 1 every sink over 330 ps hangs below the
# five far leaf buffers of clkbuf_3_6_0, at the end of that net's 169 um of M5,
# where they see 240 to 250 ps and a slow edge at SS. Two tries made them
# later and were backed out (runs/clock_eco.rst): a new buffer among the five
# added a stage (355.0 ps at the latest flop), and the wide rule on the branch
# net, whose extraction counts the width in capacitance but not in
# resistance, slowed the whole branch (357.4 ps). The third try takes the five
# off that net onto the level-3 net of the register tree that stands among
# them, clkbuf_3_7_0_clk_port16054_regs (210 ps at SS, two loads), within 9 to
# 52 um. Its neighbour clkbuf_3_6_0_clk_port16054_regs is kept free: it
# clocks the launch flop of the worst setup paths, which lost 5.3 ps when two
# of the five hung on it (runs/clock_eco.rst).
CLOCK_ECO_LEAVES := clkbuf_leaf_41_clk_port16054 clkbuf_3_7_0_clk_port16054_regs \
	clkbuf_leaf_42_clk_port16054 clkbuf_3_7_0_clk_port16054_regs \
	clkbuf_leaf_43_clk_port16054 clkbuf_3_7_0_clk_port16054_regs \
	clkbuf_leaf_46_clk_port16054 clkbuf_3_7_0_clk_port16054_regs \
	clkbuf_leaf_47_clk_port16054 clkbuf_3_7_0_clk_port16054_regs
CLOCK_ECO_STEP2 := CLOCK_ECO_SWAP="" CLOCK_ECO_WIDE="" CLOCK_ECO_TAPS="$(CLOCK_ECO_LEAVES)" CLOCK_ECO_KEEP=0 \
	CLOCK_ECO_SPLIT=""

clock-eco-branches: $(CLOCK_ECO_BUILD)/7_2_branches.odb

$(CLOCK_ECO_BUILD)/keys/7_2_branches: $(CLOCK_ECO_BUILD)/7_1_common.odb flow/clock_eco.tcl flow/corners.tcl flow/settings.tcl \
		constraints/flow.sdc FORCE
	$(call KEY,$(DONT_USE_CELLS) $(CLOCK_ECO_THREADS) $(CLOCK_ECO_STEP2))

$(CLOCK_ECO_BUILD)/7_2_branches.odb: $(CLOCK_ECO_BUILD)/keys/7_2_branches
	$(call clock_eco_run,$(CLOCK_ECO_STEP2),$(CLOCK_ECO_BUILD)/7_1_common.odb,7_2_branches)

# step 3: macro clock taps (flow/clock_eco_macros.tcl), and the macro read
# data nets kept from repair. Lead buffers beside the two level-1 buffers, fed
# from the level-0 net, take the macros that need their clock earlier at FF;
# four macros move to level-2 nets that lose their stubs to the lead buffers;
# u_mem_00 keeps its tap. The first try (ceco-3a, runs/clock_eco.rst) left 9
# FF items 0.7 to 8.0 ps short, on the macros at the far ends of the lead
# nets. The second try (ceco-3b) gave the three farthest macros lead buffers
# of their own (u_mem_20 east, u_mem_17 west, u_mem_01 north-west, whose
# vertical runs go to M7), and swapped the macro clock buffers where a what-if
# on the first try's routing (replace_cell, same parasitics) gave them an
# earlier clock at FF: BUFx6f for the single-pin record store macros on the
# lead nets, whose smaller input also unloads the lead nets, and BUFx12f for
# the FIFO macros, which have two clock pins. It left two items short, whose
# lead net the router had taken 36 um on M3, and u_mem_06 0.6 ps inside.
# The third try moves that net's vertical runs to M7 and gives u_mem_06 and
# u_mem_07 a lead buffer of their own. The groups and each macro's window
# are in doc/plan.rst.
CLOCK_ECO_LEAD_CELLS := \
	clkbuf_lead_ne BUFx24_ASAP7_75t_SL clkbuf_0_clk_port16054 178.0 97.5 \
	clkbuf_lead_ne_far BUFx24_ASAP7_75t_SL clkbuf_0_clk_port16054 180.0 100.2 \
	clkbuf_lead_e BUFx24_ASAP7_75t_SL clkbuf_0_clk_port16054 181.0 94.2 \
	clkbuf_lead_e_far BUFx24_ASAP7_75t_SL clkbuf_0_clk_port16054 182.0 97.5 \
	clkbuf_lead_se BUFx24_ASAP7_75t_SL clkbuf_0_clk_port16054 178.0 91.0 \
	clkbuf_lead_nw BUFx24_ASAP7_75t_SL clkbuf_0_clk_port16054 102.0 97.5 \
	clkbuf_lead_nw_far BUFx24_ASAP7_75t_SL clkbuf_0_clk_port16054 98.0 97.5 \
	clkbuf_lead_w BUFx24_ASAP7_75t_SL clkbuf_0_clk_port16054 102.0 91.0 \
	clkbuf_lead_w_far BUFx24_ASAP7_75t_SL clkbuf_0_clk_port16054 98.0 91.0
CLOCK_ECO_MACRO_TAPS := \
	clkbuf_macro_16 clkbuf_lead_ne clkbuf_macro_15 clkbuf_lead_ne \
	clkbuf_macro_14 clkbuf_lead_ne_far clkbuf_macro_13 clkbuf_lead_ne_far \
	clkbuf_macro_2 clkbuf_lead_e clkbuf_macro_1 clkbuf_lead_e clkbuf_macro_0 clkbuf_lead_e_far \
	clkbuf_macro_7 clkbuf_lead_se clkbuf_macro_6 clkbuf_lead_se clkbuf_macro_5 clkbuf_lead_se \
	clkbuf_macro_19 clkbuf_lead_nw_far clkbuf_macro_18 clkbuf_lead_nw clkbuf_macro_17 clkbuf_lead_nw \
	clkbuf_macro_3 clkbuf_lead_w_far clkbuf_macro_12 clkbuf_lead_w clkbuf_macro_11 clkbuf_lead_w \
	clkbuf_macro_10 clkbuf_2_0_0_clk_port16054_regs clkbuf_macro_9 clkbuf_2_0_0_clk_port16054_regs \
	clkbuf_macro_8 clkbuf_2_2_0_clk_port16054 clkbuf_macro_4 clkbuf_2_1_0_clk_port16054
CLOCK_ECO_MACRO_SWAPS := \
	clkbuf_macro_5 BUFx6f_ASAP7_75t_SL clkbuf_macro_6 BUFx6f_ASAP7_75t_SL clkbuf_macro_7 BUFx6f_ASAP7_75t_SL \
	clkbuf_macro_11 BUFx6f_ASAP7_75t_SL clkbuf_macro_12 BUFx6f_ASAP7_75t_SL \
	clkbuf_macro_13 BUFx6f_ASAP7_75t_SL clkbuf_macro_14 BUFx6f_ASAP7_75t_SL clkbuf_macro_15 BUFx6f_ASAP7_75t_SL \
	clkbuf_macro_16 BUFx6f_ASAP7_75t_SL clkbuf_macro_17 BUFx6f_ASAP7_75t_SL clkbuf_macro_18 BUFx6f_ASAP7_75t_SL \
	clkbuf_macro_19 BUFx6f_ASAP7_75t_SL \
	clkbuf_macro_0 BUFx12f_ASAP7_75t_SL clkbuf_macro_1 BUFx12f_ASAP7_75t_SL clkbuf_macro_2 BUFx12f_ASAP7_75t_SL \
	clkbuf_macro_3 BUFx12f_ASAP7_75t_SL clkbuf_macro_4 BUFx12f_ASAP7_75t_SL
CLOCK_ECO_STEP3 := CLOCK_ECO_LEADS="$(CLOCK_ECO_LEAD_CELLS)" CLOCK_ECO_TAPS="$(CLOCK_ECO_MACRO_TAPS)" \
	CLOCK_ECO_SWAP="$(CLOCK_ECO_MACRO_SWAPS)" CLOCK_ECO_UPPER="clkbuf_lead_nw_far clkbuf_lead_w clkbuf_lead_ne_far" CLOCK_ECO_KEEP=1

clock-eco-macros: $(CLOCK_ECO_BUILD)/7_3_macros.odb

$(CLOCK_ECO_BUILD)/keys/7_3_macros: $(CLOCK_ECO_BUILD)/7_2_branches.odb flow/clock_eco_macros.tcl flow/corners.tcl \
		flow/settings.tcl constraints/flow.sdc FORCE
	$(call KEY,$(DONT_USE_CELLS) $(CLOCK_ECO_THREADS) $(CLOCK_ECO_STEP3))

$(CLOCK_ECO_BUILD)/7_3_macros.odb: $(CLOCK_ECO_BUILD)/keys/7_3_macros
	$(call clock_eco_run,$(CLOCK_ECO_STEP3),$(CLOCK_ECO_BUILD)/7_2_branches.odb,7_3_macros,flow/clock_eco_macros.tcl)

# step 4: two repair rounds of the flow's own ECO script on each input's
# extraction, hold with margins of 10 and 8 ps. Release 1.1's last rounds took
# 10 and 5 ps, but after step 3 the repair's session, which holds both
# corners, read hold at FF 1.7 ps better than a session of the FF corner
# alone (+5.4 against +3.7 ps after round 1, ceco-4d in runs/clock_eco.rst),
# so a second round at 5 ps changed nothing and left release 1.1's +4.1 ps
# hold margin spent.
CLOCK_ECO_REPAIR1 := ECO_ROUND=1 ECO_ROUNDS=1 ECO_OUT=7_4_repair ECO_HOLD_MARGIN=10 ECO_MAX_SLEW= ECO_GATE_SLEW= \
	ECO_NEIGHBOURS=0 ECO_SPEF= ECO_IN=$(CLOCK_ECO_BUILD)/7_3_macros.odb ECO_IN_SPEF=$(CLOCK_ECO_BUILD)/7_3_macros.spef \
	ECO_IN_DRC=$(CLOCK_ECO_BUILD)/7_3_macros.drc.rpt
CLOCK_ECO_REPAIR2 := ECO_ROUND=2 ECO_ROUNDS=2 ECO_OUT=7_5_repair ECO_HOLD_MARGIN=8 ECO_MAX_SLEW= ECO_GATE_SLEW= \
	ECO_NEIGHBOURS=0 ECO_SPEF= ECO_IN=$(CLOCK_ECO_BUILD)/7_4_repair.odb ECO_IN_SPEF=$(CLOCK_ECO_BUILD)/7_4_repair.spef \
	ECO_IN_DRC=$(CLOCK_ECO_BUILD)/reports/7_4_repair_drc.rpt

clock_eco_repair = mkdir -p $(CLOCK_ECO_BUILD)/logs $(CLOCK_ECO_BUILD)/reports && start=$$(date +%s) && \
	{ env FLOW_BUILD=$(CLOCK_ECO_BUILD) ECO_LOG=$(CLOCK_ECO_BUILD)/logs/$(2).log $(1) \
		openroad -no_init -no_splash -exit -threads $(CLOCK_ECO_THREADS) flow/eco.tcl \
		> $(CLOCK_ECO_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(CLOCK_ECO_BUILD)/logs/$(2).log; exit 1; }; } && \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(CLOCK_ECO_BUILD)/logs/$(2).time

$(CLOCK_ECO_BUILD)/keys/7_4_repair: $(CLOCK_ECO_BUILD)/7_3_macros.odb flow/eco.tcl flow/corners.tcl flow/settings.tcl \
		constraints/flow.sdc FORCE
	$(call KEY,$(DONT_USE_CELLS) $(CLOCK_ECO_THREADS) $(CLOCK_ECO_REPAIR1))

$(CLOCK_ECO_BUILD)/7_4_repair.odb: $(CLOCK_ECO_BUILD)/keys/7_4_repair
	$(call clock_eco_repair,$(CLOCK_ECO_REPAIR1),7_4_repair)

$(CLOCK_ECO_BUILD)/keys/7_5_repair: $(CLOCK_ECO_BUILD)/7_4_repair.odb flow/eco.tcl flow/corners.tcl flow/settings.tcl \
		constraints/flow.sdc FORCE
	$(call KEY,$(DONT_USE_CELLS) $(CLOCK_ECO_THREADS) $(CLOCK_ECO_REPAIR2))

$(CLOCK_ECO_BUILD)/7_5_repair.odb: $(CLOCK_ECO_BUILD)/keys/7_5_repair
	$(call clock_eco_repair,$(CLOCK_ECO_REPAIR2),7_5_repair)

# fill and stream
$(CLOCK_ECO_BUILD)/keys/7_final: $(CLOCK_ECO_BUILD)/7_5_repair.odb flow/clock_eco_final.tcl flow/settings.tcl FORCE
	$(call KEY)

$(CLOCK_ECO_FINAL) $(CLOCK_ECO_GDS) &: $(CLOCK_ECO_BUILD)/keys/7_final
	mkdir -p $(CLOCK_ECO_BUILD)/logs
	env CLOCK_ECO_IN=$(CLOCK_ECO_BUILD)/7_5_repair.odb CLOCK_ECO_FINAL=$(CLOCK_ECO_FINAL) \
		openroad -no_init -no_splash -exit -threads $(CLOCK_ECO_THREADS) flow/clock_eco_final.tcl \
		> $(CLOCK_ECO_BUILD)/logs/7_final.log 2>&1 || { tail -30 $(CLOCK_ECO_BUILD)/logs/7_final.log; exit 1; }

clock-eco: $(CLOCK_ECO_FINAL) $(CLOCK_ECO_GDS)

# each step timed in every mode at SS and FF, one session each
CLOCK_ECO_STEPS := 7_1_common 7_2_branches 7_3_macros 7_4_repair 7_5_repair

define clock_eco_timing
$(CLOCK_ECO_BUILD)/reports/$(1)_$(2)_$(3).rpt: $(CLOCK_ECO_BUILD)/$(1).odb flow/clock_eco_timing.tcl constraints/$(2).sdc
	mkdir -p $$(dir $$@)
	env TIMING_DB=$(CLOCK_ECO_BUILD)/$(1).odb TIMING_SPEF=$(CLOCK_ECO_BUILD)/$(1).spef TIMING_MODE=$(2) \
		TIMING_CORNER=$(3) TIMING_REPORT=$$@.new openroad -no_init -no_splash -exit -threads 2 \
		flow/clock_eco_timing.tcl > $(CLOCK_ECO_BUILD)/logs/$(1)_$(2)_$(3).log 2>&1 \
		|| { tail -20 $(CLOCK_ECO_BUILD)/logs/$(1)_$(2)_$(3).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach step,$(CLOCK_ECO_STEPS),$(foreach mode,$(MODES),$(foreach corner,$(CLOCK_ECO_CORNERS),\
	$(eval $(call clock_eco_timing,$(step),$(mode),$(corner))))))

clock_eco_reports = $(foreach mode,$(MODES),$(foreach corner,$(CLOCK_ECO_CORNERS),$(CLOCK_ECO_BUILD)/reports/$(1)_$(mode)_$(corner).rpt))
clock-eco-timing-%: $(call clock_eco_reports,%)
	head -qn 2 $^
