FINAL_BUILD := $(FLOW_BUILD)/final

.PHONY: cts grt route eco eco2 eco3 eco4 eco5 eco6 final

cts: $(FLOW_BUILD)/5_1_cts.odb
grt: $(FLOW_BUILD)/5_2_grt.odb
route: $(FLOW_BUILD)/5_3_route.odb
eco: $(FLOW_BUILD)/5_4_eco.odb
eco2: $(FLOW_BUILD)/5_5_eco2.odb
eco3: $(FLOW_BUILD)/5_6_eco3.odb
eco4: $(FLOW_BUILD)/5_7_eco4.odb
eco5: $(FLOW_BUILD)/5_8_eco5.odb
eco6: $(FLOW_BUILD)/5_9_eco6.odb
final: $(FINAL_BUILD)/6_final.odb $(FINAL_BUILD)/6_final.gds

# clock tree and repair at both corners
$(FLOW_BUILD)/keys/cts: $(FLOW_BUILD)/4_place.odb flow/cts.tcl flow/corners.tcl flow/settings.tcl constraints/flow.sdc FORCE
	$(call KEY,$(DONT_USE_CELLS))

$(FLOW_BUILD)/5_1_cts.odb: $(FLOW_BUILD)/keys/cts
	$(call run_stage,cts,flow/cts.tcl)

# global route with repair on its wires
$(FLOW_BUILD)/keys/grt: $(FLOW_BUILD)/5_1_cts.odb flow/grt.tcl flow/corners.tcl flow/settings.tcl constraints/flow.sdc FORCE
	$(call KEY,$(DONT_USE_CELLS) $(THREADS))

$(FLOW_BUILD)/5_2_grt.odb: export QT_QPA_PLATFORM = offscreen
$(FLOW_BUILD)/5_2_grt.odb: $(FLOW_BUILD)/keys/grt
	$(call run_stage,grt,flow/grt.tcl)

# fill and detailed route
# The router scales with threads where the stages before it hardly do, so it
# takes a count of its own. Results repeat at a fixed count.
ROUTE_THREADS ?= 14

$(FLOW_BUILD)/keys/route: $(FLOW_BUILD)/5_2_grt.odb flow/route.tcl flow/corners.tcl flow/settings.tcl constraints/flow.sdc FORCE
	$(call KEY,$(DONT_USE_CELLS) $(ROUTE_THREADS))

$(FLOW_BUILD)/5_3_route.odb: private OPENROAD = openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
$(FLOW_BUILD)/5_3_route.odb: $(FLOW_BUILD)/keys/route
	$(call run_stage,route,flow/route.tcl)

# Six ECO rounds on the routed database: rounds 1 to 3, 5 and 6 run one script
# (flow/eco.tcl) with the settings of each round below, round 4 runs
# flow/eco_slew.tcl. ECO_SPEF names a sign-off run's parasitics
# folder for the first round; without it, each round reads its input's own
# extraction.
ECO_SPEF ?=
export ECO_SPEF
# ECO_ROUNDS = N passes the database of round N through the later rounds
# unchanged (0: the routed database through all six).
ECO_ROUNDS ?= 6
export ECO_ROUNDS

# round 1: slew to the kit's limits, setup, and hold with a 5 ps margin on the
# route stage's extraction. The nets beside new cells are rerouted too, since
# eco-2 stopped twice on DRT-1231 with 6,375 new cells without that.
ECO1 := ROUND=1 IN=5_3_route OUT=5_4_eco HOLD_MARGIN=5 MAX_SLEW= GATE_SLEW= NEIGHBOURS=1
# round 2, on the first round's extraction (reasons in runs/back_end.rst, fifth
# pass): the clock gates whose register clock pins read over 65 ps at SS (the
# pins over sign-off's 60 ps at TT read 76 to 84 ps there) take the strongest
# gate; slew is repaired to 280 ps, since the first round's reroute left 11
# pins at SS over 320 ps; hold keeps a margin of ECO2_HOLD_MARGIN, since 5 ps
# left -0.96 ps at FF at sign-off; and the nets on cells beside new ones are
# rerouted as well, since without that the router stopped on DRT-1231.
ECO2_HOLD_MARGIN ?= 8
ECO2 := ROUND=2 IN=5_4_eco OUT=5_5_eco2 HOLD_MARGIN=$(ECO2_HOLD_MARGIN) MAX_SLEW=280 GATE_SLEW=65 NEIGHBOURS=1

# round 3, on the second round's extraction: hold with a 6 ps margin and no
# other change. The second round's reroute of the nets beside its new cells
# took clock nets as well, which moved arrivals and left one scan shift
# endpoint at -0.8 ps at FF; 4 endpoints read under 6 ps. Only the new cells'
# nets are rerouted, and the router's retry serves if a neighbour's pin loses
# its access point.
ECO3 := ROUND=3 IN=5_5_eco2 OUT=5_6_eco3 HOLD_MARGIN=6 MAX_SLEW=280 GATE_SLEW= NEIGHBOURS=0

eco_env = $(foreach setting,$(filter-out IN=%,$(1)),ECO_$(setting)) ECO_IN=$(FLOW_BUILD)/$(call eco_get,IN,$(1)).odb \
	ECO_IN_SPEF=$(FLOW_BUILD)/$(call eco_get,IN,$(1)).spef ECO_IN_DRC=$(FLOW_BUILD)/reports/$(call eco_get,IN,$(1))_drc.rpt \
	ECO_LOG=$(FLOW_BUILD)/logs/$(2).log
eco_get = $(patsubst $(1)=%,%,$(filter $(1)=%,$(2)))
# A round's result depends on ECO_ROUNDS only up to its own number.
eco_rounds_upto = $(shell echo $$(( $(ECO_ROUNDS) < $(1) ? $(ECO_ROUNDS) : $(1) )))

$(FLOW_BUILD)/keys/eco: $(FLOW_BUILD)/5_3_route.odb flow/eco.tcl flow/corners.tcl flow/settings.tcl constraints/flow.sdc \
		$(if $(ECO_SPEF),$(wildcard $(ECO_SPEF)/*.spef)) FORCE
	$(call KEY,$(DONT_USE_CELLS) $(ROUTE_THREADS) $(ECO_SPEF) $(call eco_rounds_upto,1) $(ECO1))

$(FLOW_BUILD)/5_4_eco.odb: private OPENROAD = env $(call eco_env,$(ECO1),eco) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/keys/eco
	$(call run_stage,eco,flow/eco.tcl)

$(FLOW_BUILD)/keys/eco2: $(FLOW_BUILD)/5_4_eco.odb flow/eco.tcl flow/corners.tcl flow/settings.tcl constraints/flow.sdc FORCE
	$(call KEY,$(DONT_USE_CELLS) $(ROUTE_THREADS) $(call eco_rounds_upto,2) $(ECO2))

$(FLOW_BUILD)/5_5_eco2.odb: private OPENROAD = env $(call eco_env,$(ECO2),eco2) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
$(FLOW_BUILD)/5_5_eco2.odb: $(FLOW_BUILD)/keys/eco2
	$(call run_stage,eco2,flow/eco.tcl)

$(FLOW_BUILD)/keys/eco3: $(FLOW_BUILD)/5_5_eco2.odb flow/eco.tcl flow/corners.tcl flow/settings.tcl constraints/flow.sdc FORCE
	$(call KEY,$(DONT_USE_CELLS) $(ROUTE_THREADS) $(call eco_rounds_upto,3) $(ECO3))

$(FLOW_BUILD)/5_6_eco3.odb: private OPENROAD = env $(call eco_env,$(ECO3),eco3) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
$(FLOW_BUILD)/5_6_eco3.odb: $(FLOW_BUILD)/keys/eco3
	$(call run_stage,eco3,flow/eco.tcl)

# round 4 (flow/eco_slew.tcl), on the third round's extraction: a buffer near
# the middle of each net whose pins read over 310 ps at SS, taking the far
# loads. Three rounds of repair_design left two 76 um nets at 370 ps at
# sign-off (limit 320); the nets are chosen here from the extracted reading.
ECO4 := ROUND=4 IN=5_6_eco3 OUT=5_7_eco4 SLEW_TARGET=310 SLEW_BUFFER=BUFx4_ASAP7_75t_L

$(FLOW_BUILD)/keys/eco4: $(FLOW_BUILD)/5_6_eco3.odb flow/eco_slew.tcl flow/corners.tcl flow/settings.tcl constraints/flow.sdc FORCE
	$(call KEY,$(DONT_USE_CELLS) $(ROUTE_THREADS) $(call eco_rounds_upto,4) $(ECO4))

$(FLOW_BUILD)/5_7_eco4.odb: private OPENROAD = env $(call eco_env,$(ECO4),eco4) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
$(FLOW_BUILD)/5_7_eco4.odb: $(FLOW_BUILD)/keys/eco4
	$(call run_stage,eco4,flow/eco_slew.tcl)

# round 5, on the fourth round's extraction: hold with a 10 ps margin and the
# kit's own slew limits. Round 4's buffers and the 110 nets that it rerouted
# came after the last hold repair; on the seventh pass they left one scan
# shift endpoint (u_sorter.g_queue[3].u_queue.g_slot[5].slot_word[9], behind
# a round 4 buffer) at +2.0 ps at FF on round 4's extraction and at -1.3 ps at
# FF at sign-off (sign-off-6), whose extraction clocks both of its flops about
# 10 to 15 ps later. The margin is 10 ps, not 6: on the eighth pass round 3
# repaired hold with a 6 ps margin and its own extraction read -0.0 ps at FF
# after the reroute (eco3-3), and sign-off's extraction read 3.3 ps less than
# the flow's on the seventh pass.
ECO5 := ROUND=5 IN=5_7_eco4 OUT=5_8_eco5 HOLD_MARGIN=10 MAX_SLEW= GATE_SLEW= NEIGHBOURS=0

$(FLOW_BUILD)/keys/eco5: $(FLOW_BUILD)/5_7_eco4.odb flow/eco.tcl flow/corners.tcl flow/settings.tcl constraints/flow.sdc FORCE
	$(call KEY,$(DONT_USE_CELLS) $(ROUTE_THREADS) $(call eco_rounds_upto,5) $(ECO5))

$(FLOW_BUILD)/5_8_eco5.odb: private OPENROAD = env $(call eco_env,$(ECO5),eco5) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
$(FLOW_BUILD)/5_8_eco5.odb: $(FLOW_BUILD)/keys/eco5
	$(call run_stage,eco5,flow/eco.tcl)

# round 6, on the fifth round's extraction: hold with a 5 ps margin, for what
# the reroute of round 5 leaves under it (the 6 ps that eco3-3 lost). When
# round 5 ends with every endpoint at 5 ps or more, the round finds nothing to
# change and passes its input through without routing.
ECO6 := ROUND=6 IN=5_8_eco5 OUT=5_9_eco6 HOLD_MARGIN=5 MAX_SLEW= GATE_SLEW= NEIGHBOURS=0

$(FLOW_BUILD)/keys/eco6: $(FLOW_BUILD)/5_8_eco5.odb flow/eco.tcl flow/corners.tcl flow/settings.tcl constraints/flow.sdc FORCE
	$(call KEY,$(DONT_USE_CELLS) $(ROUTE_THREADS) $(call eco_rounds_upto,6) $(ECO6))

$(FLOW_BUILD)/5_9_eco6.odb: private OPENROAD = env $(call eco_env,$(ECO6),eco6) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
$(FLOW_BUILD)/5_9_eco6.odb: $(FLOW_BUILD)/keys/eco6
	$(call run_stage,eco6,flow/eco.tcl)

# final database, DEF and GDS
$(FLOW_BUILD)/keys/final: $(FLOW_BUILD)/5_9_eco6.odb flow/final.tcl flow/settings.tcl FORCE
	$(call KEY)

$(FINAL_BUILD)/6_final.odb $(FINAL_BUILD)/6_final.gds &: $(FLOW_BUILD)/keys/final
	$(call run_stage,final,flow/final.tcl)

# IR drop feed points for sign-off, written from the power grid
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/3_power.odb
	scripts/power_sources.tcl $< signoff/power_sources.toml

# picture of the final layout
.PHONY: final-image
final-image: $(FINAL_BUILD)/6_final.png

$(FLOW_BUILD)/keys/final_image: $(FINAL_BUILD)/6_final.odb scripts/layout_image.tcl FORCE
	$(call KEY)

$(FINAL_BUILD)/6_final.png: export LAYOUT_DB = $(FINAL_BUILD)/6_final.odb
$(FINAL_BUILD)/6_final.png: export LAYOUT_IMAGE = $@
$(FINAL_BUILD)/6_final.png: export QT_QPA_PLATFORM = offscreen
$(FINAL_BUILD)/6_final.png: $(FLOW_BUILD)/keys/final_image
	$(call run_stage,final_image,scripts/layout_image.tcl)

# picture of the clock wires over the placed cells
.PHONY: clock-image
clock-image: $(FINAL_BUILD)/6_final_clock.png

$(FLOW_BUILD)/keys/clock_image: $(FINAL_BUILD)/6_final.odb scripts/clock_image.tcl FORCE
	$(call KEY)

$(FINAL_BUILD)/6_final_clock.png: export LAYOUT_DB = $(FINAL_BUILD)/6_final.odb
$(FINAL_BUILD)/6_final_clock.png: export LAYOUT_IMAGE = $@
$(FINAL_BUILD)/6_final_clock.png: export QT_QPA_PLATFORM = offscreen
$(FINAL_BUILD)/6_final_clock.png: $(FLOW_BUILD)/keys/clock_image
	$(call run_stage,clock_image,scripts/clock_image.tcl)
