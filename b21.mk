# Release 2.1: Hear-Net B with spare cells in its base, built by B's scripts and stages in a
# folder of its own, included by the Makefile

B21_DIR := build/b21
B21_SIGNOFF_OUT ?= build/signoff/hearnet_b21
B21_LAYOUT_RUN := 65
B21_VARS = B_DIR=$(B21_DIR) B_SPARES=1 B_TOUCHUP=1 B_CONFIG=signoff/hearnet_b21.toml B_SIGNOFF_OUT=$(B21_SIGNOFF_OUT) \
	B_LAYOUT_RUN=$(B21_LAYOUT_RUN) B_TARGETS_CONFIG=hearnet_b21
B21_STAGES := floorplan scan pdn place grt cts route gds eco final flow pictures check-floorplan clock-estimate \
	ir-estimate checks views signoff

.PHONY: $(addprefix b21-,$(B21_STAGES)) spares-check spares-check-bad spares-picture

$(addprefix b21-,$(B21_STAGES)):
	$(MAKE) $(patsubst b21-%,b-%,$@) $(B21_VARS)

# Spares of the routed release 2.1 by type and cluster, their ties, clocks and reach
spares-check: $(B21_DIR)/touchup_flow/hearnet.gds
	python3 tests/check_spares.py --def $(B21_DIR)/touchup_flow/7_route.def --settings flow/settings_b.mk \
		--lef $(CELL_LEF) | tee $(B21_DIR)/spares.txt

spares-check-bad:
	@mkdir -p build
	! python3 tests/check_spares.py --def tests/cases/spares_bad/bad.def --settings flow/settings_b.mk \
		--lef $(CELL_LEF) > build/spares_bad.log
	cat build/spares_bad.log
	grep -q "FAIL tie" build/spares_bad.log
	grep -q "FAIL output" build/spares_bad.log
	grep -q "FAIL reach" build/spares_bad.log
	@echo "PASS spares-check-bad: a floating input, a connected output and a far register each fail"

# Picture of the spares and the SRAMs alone
spares-picture: $(B21_DIR)/touchup_flow/hearnet.gds
	@PICTURE_DEF=$(B21_DIR)/touchup_flow/7_route.def PICTURE_PNG=$$PWD/$(B21_DIR)/spares.png PICTURE_WIDTH=700 \
		PICTURE_KEEP='^spare_' $(PICTURE_RUN) flow/spare_picture.tcl > $(B21_DIR)/spares_picture.log 2>&1 \
		|| { tail -20 $(B21_DIR)/spares_picture.log; exit 1; }
	@grep "^picture:" $(B21_DIR)/spares_picture.log
