# Port checks, sky130 reference against routed IHP

PYTHON      ?= python3
PDK_ROOT    ?= /opt/pdk
SKY130_V    ?= build/synth_sky130/1_synth.v
IHP_V       ?= build/cleavers_cs/6_final.v
PORT_BUILD  ?= build/port
PORT_THREADS ?= 4

export PDK_ROOT

.PHONY: port-compare port-compare-bad remap-check remap-check-bad

# Report streams of one search on both netlists
port-compare:
	$(PYTHON) scripts/compare_reports.py --sky130 $(SKY130_V) --ihp $(IHP_V) --work $(PORT_BUILD) \
	  --out $(PORT_BUILD)/compare --threads $(PORT_THREADS)

# Invert the data input of one confirmation flop, so that the energies and C(n) change
port-compare-bad:
	@mkdir -p $(PORT_BUILD)/bad
	sed -E '/\\u_confirm\/segment_re\[0\]\$$_DFF_PN0_ /,/;/ s/\.D\(([^)]*)\)/.D(~\1)/' $(IHP_V) \
	  > $(PORT_BUILD)/bad/ihp_flop_inverted.v
	@test "$$(diff $(IHP_V) $(PORT_BUILD)/bad/ihp_flop_inverted.v | grep -c '^>')" = 1 || \
	  { echo "port-compare-bad: the edit did not change exactly one line"; exit 1; }
	@if $(PYTHON) scripts/compare_reports.py --sky130 $(SKY130_V) --ihp $(PORT_BUILD)/bad/ihp_flop_inverted.v \
	  --work $(PORT_BUILD) --out $(PORT_BUILD)/compare_bad --threads $(PORT_THREADS); then \
	  echo "port-compare-bad: the netlist with an inverted flop passed"; exit 1; fi
	@echo "port-compare-bad: the comparison failed on the inverted flop, as it must"

# Memory and clock-gate instances against the table
remap-check:
	$(PYTHON) scripts/check_remap.py --sky130 $(SKY130_V) --ihp $(IHP_V) --table doc/port_remap.rst

# One clock gate made a buffer, then one table row removed; both must fail
remap-check-bad:
	@mkdir -p $(PORT_BUILD)/bad
	sed -E 's/^( *)sg13g2_slgcp_1 (\\u_smp_window\/u_clock_gate\.u_cell )/\1sg13g2_buf_1 \2/' $(IHP_V) \
	  > $(PORT_BUILD)/bad/ihp_gate_buffered.v
	@test "$$(diff $(IHP_V) $(PORT_BUILD)/bad/ihp_gate_buffered.v | grep -c '^>')" = 1 || \
	  { echo "remap-check-bad: the gate edit did not change exactly one line"; exit 1; }
	@if $(PYTHON) scripts/check_remap.py --sky130 $(SKY130_V) --ihp $(PORT_BUILD)/bad/ihp_gate_buffered.v \
	  --table doc/port_remap.rst; then echo "remap-check-bad: the buffered clock gate passed"; exit 1; fi
	sed '/``u_cand_sram\.u_macro_lo``/d' doc/port_remap.rst > $(PORT_BUILD)/bad/port_remap_row_removed.rst
	@test "$$(diff doc/port_remap.rst $(PORT_BUILD)/bad/port_remap_row_removed.rst | grep -c '^<')" = 1 || \
	  { echo "remap-check-bad: the row edit did not remove exactly one line"; exit 1; }
	@if $(PYTHON) scripts/check_remap.py --sky130 $(SKY130_V) --ihp $(IHP_V) \
	  --table $(PORT_BUILD)/bad/port_remap_row_removed.rst; then echo "remap-check-bad: the short table passed"; exit 1; fi
	@echo "remap-check-bad: the check failed on the buffered gate and on the short table, as it must"
