# Port checks, sky130 reference against routed IHP

PYTHON      ?= python3
PDK_ROOT    ?= /opt/pdk
SKY130_V    ?= build/synth_sky130/1_synth.v
IHP_V       ?= $(FINAL_V)
PORT_BUILD  ?= build/port
PORT_THREADS ?= 4

export PDK_ROOT

# Net of the overflow count's clear in a flat netlist, also looked for with an ECO prefix (eco_, eco2_)
IHP_CLEAR_NET ?= status_clear

# Output pins of the IHP standard cells
IHP_OUTPUT_PINS := GCLK|L_HI|L_LO|Q|Q_N|X|Y|Z

.PHONY: port-compare port-compare-bad port-compare-bad-clear remap-check remap-check-bad

# Report streams of one search on both netlists
port-compare:
	$(PYTHON) scripts/compare_reports.py --sky130 $(SKY130_V) --ihp $(IHP_V) --work $(PORT_BUILD) \
	  --out $(PORT_BUILD)/compare --threads $(PORT_THREADS)

# Invert the data input of one confirmation flop, so that the energies and C(n) change
port-compare-bad:
	@mkdir -p $(PORT_BUILD)/bad
	sed -E '/\\(u_confirm\/)?segment_re\[0\]\$$_DFF_PN0_ /,/;/ s/\.D\(([^)]*)\)/.D(~\1)/' $(IHP_V) \
	  > $(PORT_BUILD)/bad/ihp_flop_inverted.v
	@test "$$(diff $(IHP_V) $(PORT_BUILD)/bad/ihp_flop_inverted.v | grep -c '^>')" = 1 || \
	  { echo "port-compare-bad: the edit did not change exactly one line"; exit 1; }
	@if $(PYTHON) scripts/compare_reports.py --sky130 $(SKY130_V) --ihp $(PORT_BUILD)/bad/ihp_flop_inverted.v \
	  --work $(PORT_BUILD) --out $(PORT_BUILD)/compare_bad --threads $(PORT_THREADS); then \
	  echo "port-compare-bad: the netlist with an inverted flop passed"; exit 1; fi
	@echo "port-compare-bad: the comparison failed on the inverted flop, as it must"

# Tie the overflow count's clear low, so that STATUS keeps its count after WRITE_REG 0x08.
# A synthesized netlist is hierarchical and loses the clear at the search_ctrl instance. In a flat
# netlist every input pin on the clear net is tied instead, and the one output pin that drives it is kept.
port-compare-bad-clear:
	@mkdir -p $(PORT_BUILD)/bad
	@bad=$(PORT_BUILD)/bad/ihp_clear_removed.v; \
	if grep -q ' u_search_ctrl ($$' $(IHP_V); then \
	  echo "port-compare-bad-clear: hierarchical netlist, tying .status_clear of u_search_ctrl"; \
	  sed -E "/ u_search_ctrl \($$/,/\);/ s/\.status_clear\([^)]*\)/.status_clear(1'b0)/" $(IHP_V) > $$bad; \
	  pins=1; \
	  kept=$$(sed -n '/ u_search_ctrl ($$/,/);/p' $$bad | grep -c "\.status_clear(1'b0)"); \
	else \
	  found=$$(grep -ohE "\(\\\\?(eco[0-9]*_)?$(IHP_CLEAR_NET) ?\)" $(IHP_V) | tr -d '()\\ ' | sort -u); \
	  set -- $$found; \
	  [ $$# = 1 ] || { echo "port-compare-bad-clear: FAIL, looked for $(IHP_CLEAR_NET) with or without an eco" \
	    "prefix in $(IHP_V) and found" $${found:-none}"; set IHP_CLEAR_NET to the clear net"; exit 1; }; \
	  net=$$1; \
	  pin="\.([A-Za-z0-9_]+)\(\\\\?$$net ?\)"; \
	  driver="\.($(IHP_OUTPUT_PINS))\(\\\\?$$net ?\)"; \
	  drivers=$$(grep -cE "$$driver" $(IHP_V)); \
	  pins=$$(( $$(grep -cE "$$pin" $(IHP_V)) - drivers )); \
	  [ $$drivers = 1 ] && [ $$pins -ge 1 ] || { echo "port-compare-bad-clear: FAIL, net $$net has $$drivers" \
	    "driving pins and $$pins input pins in $(IHP_V)"; exit 1; }; \
	  echo "port-compare-bad-clear: flat netlist, tying the $$pins input pins on $$net"; \
	  sed -E "/$$driver/! s/$$pin/.\1(1'b0)/" $(IHP_V) > $$bad; \
	  kept=$$(grep -cE "$$pin" $$bad); \
	fi; \
	changed=$$(diff $(IHP_V) $$bad | grep -c '^>'); \
	[ $$changed = $$pins ] && [ $$kept = 1 ] || { echo "port-compare-bad-clear: FAIL, the edit changed $$changed" \
	  "lines for $$pins clear pins"; exit 1; }
	@if $(PYTHON) scripts/compare_reports.py --sky130 $(SKY130_V) --ihp $(PORT_BUILD)/bad/ihp_clear_removed.v \
	  --work $(PORT_BUILD) --out $(PORT_BUILD)/compare_bad_clear --threads $(PORT_THREADS) \
	  > $(PORT_BUILD)/compare_bad_clear.log 2>&1; then \
	  echo "port-compare-bad-clear: the netlist without the STATUS clear passed"; exit 1; fi
	@grep -E "^(sky130|ihp)_(random|ones) |against the model|^compare: (PASS|FAIL)" $(PORT_BUILD)/compare_bad_clear.log
	@test "$$(grep -cE '^sky130_(random|ones) .* identical$$' $(PORT_BUILD)/compare_bad_clear.log)" = 2 && \
	  test "$$(grep -c 'against the model, word 5: 00000000 against 00000600$$' $(PORT_BUILD)/compare_bad_clear.log)" = 2 && \
	  test "$$(grep -c 'against the model' $(PORT_BUILD)/compare_bad_clear.log)" = 2 || \
	  { echo "port-compare-bad-clear: the comparison failed, but not on the STATUS word after the clear alone"; exit 1; }
	@echo "port-compare-bad-clear: the comparison failed on the STATUS word after the clear, as it must"

# Memory and clock-gate instances against the table
remap-check:
	$(PYTHON) scripts/check_remap.py --sky130 $(SKY130_V) --ihp $(IHP_V) --table doc/port_remap.rst

# One clock gate made a buffer, then one table row removed; both must fail
remap-check-bad:
	@mkdir -p $(PORT_BUILD)/bad
	sed -E 's/^( *)sg13g2_slgcp_1 (\\(u_smp_window\/)?u_clock_gate\.u_cell )/\1sg13g2_buf_1 \2/' $(IHP_V) \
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
