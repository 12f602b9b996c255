# Review of a signed-off layout
#
# Each target reads the level's layout folder, or REVIEW_LAYOUT with its
# sign-off parasitics in REVIEW_SPEF_DIR, and writes to REVIEW_DIR.

REVIEW_LAYOUT ?= $(LAYOUT_DIR)
REVIEW_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
REVIEW_DIR ?= $(LEVEL_BUILD)/review
REVIEW_THREADS ?= 2

.PHONY: spi-fill-review spi-route-eco spi-place-eco hold-paths hold-cells hold-cells-bad

# SPI input routes under the metal fill
# The fill timing check extracts the sign-off database without and with its
# fill in mode func at the slow corner, and the review reads both
# extractions: each net's length per layer, its neighbours at the least
# spacing, the fill beside, above and below it, and the slack that its fill
# takes.
spi-fill-review:
	@mkdir -p $(REVIEW_DIR)
	@python3 scripts/check_fill_timing.py --odb $(REVIEW_LAYOUT)/signoff.odb --config $(SIGNOFF_CONFIG) \
	    --work $(REVIEW_DIR)/fill_timing --mode func --corner slow_1p08V_125C --threads $(REVIEW_THREADS) \
	    --openroad $(OPENROAD) > $(REVIEW_DIR)/fill_timing.log 2>&1; \
	grep -E '^(check_fill_timing|  )' $(REVIEW_DIR)/fill_timing.log
	@$(OPENROAD) -no_init -no_splash -threads 1 -python -exit scripts/spi_fill_review.py \
	    --database $(REVIEW_LAYOUT)/signoff.odb --config $(SIGNOFF_CONFIG) --extraction $(REVIEW_DIR)/fill_timing \
	    --output $(REVIEW_DIR)/spi_fill_review.txt

# SPI input paths changed on a copy of the routed database
# The fill of the layout is cleared for the new wires, and for SPI_KEEPOUT
# um around the nets that SPI_NETS names, the sign-off database is written
# from the new DEF as the flow writes it, and the fill timing check times
# it in every mode at the slow and fast corners. $(1) is the folder.
SPI_NETS ?=
SPI_KEEPOUT ?= 2.0

define spi_eco_timing
	$(PYTHON_EXE) scripts/spi_fill_keepout.py --def $(1)/final.def --fill-list $(REVIEW_LAYOUT)/metal_fill.txt \
	    --keepout $(SPI_KEEPOUT) --output $(1)/metal_fill.txt $(addprefix --net ,$(SPI_NETS)) \
	    > $(1)/keepout.log 2>&1 || { tail -5 $(1)/keepout.log; exit 1; }; \
	grep '^spi_fill_keepout:' $(1)/keepout.log; \
	env LAYOUT_DIR=$(1) $(OPENROAD) -no_init -threads $(REVIEW_THREADS) -exit flow/export.tcl \
	    > $(1)/export.log 2>&1 || { tail -5 $(1)/export.log; exit 1; }; \
	grep '^export: wrote' $(1)/export.log; \
	python3 scripts/check_fill_timing.py --odb $(1)/signoff.odb --config $(SIGNOFF_CONFIG) --work $(1)/fill_timing \
	    --corner slow_1p08V_125C --corner fast_1p32V_m40C --threads $(REVIEW_THREADS) --openroad $(OPENROAD)
endef

# Fill keep-out around the SPI input nets
# With SPI_SPACING, a rule such as *2, the nets are first routed again under
# that spacing; none leaves the routes as they are.
SPI_ROUTE_DIR ?= $(REVIEW_DIR)/spi_route_eco
SPI_SPACING ?= none

spi-route-eco:
	@test -n "$(SPI_NETS)" || { echo "spi-route-eco: give SPI_NETS"; exit 1; }
	@mkdir -p $(SPI_ROUTE_DIR)
	@echo "spi-route-eco: nets $(SPI_NETS), spacing $(SPI_SPACING), keep-out $(SPI_KEEPOUT) um, in $(SPI_ROUTE_DIR)"
	@if [ "$(SPI_SPACING)" = none ]; then \
	    cp $(REVIEW_LAYOUT)/final.def $(SPI_ROUTE_DIR)/final.def; \
	else \
	    env CHECK_DESIGN=$(REVIEW_LAYOUT)/eco.odb OUTPUT_DIR=$(SPI_ROUTE_DIR) SPI_NETS="$(SPI_NETS)" \
	        SPI_SPACING="$(SPI_SPACING)" $(PNR) -threads $(REVIEW_THREADS) -exit scripts/spi_route_eco.tcl \
	        > $(SPI_ROUTE_DIR)/route.log 2>&1 || { tail -5 $(SPI_ROUTE_DIR)/route.log; exit 1; }; \
	    grep -E '^spi_route_eco:|violations\.$$' $(SPI_ROUTE_DIR)/route.log; \
	fi
	@$(call spi_eco_timing,$(SPI_ROUTE_DIR))

# SPI first stages beside their pads
# The cells from each SPI pad to its first stage, and the stages' clk leaf
# buffer, are set down in SPI_BOX (x0 y0 x1 y1 in um), legalized and routed,
# and hold is repaired once as the ECO stage does.
SPI_PLACE_DIR ?= $(REVIEW_DIR)/spi_place_eco
SPI_BOX ?=

spi-place-eco: SPI_KEEPOUT = 0
spi-place-eco:
	@test -n "$(SPI_BOX)" || { echo "spi-place-eco: give SPI_BOX"; exit 1; }
	@mkdir -p $(SPI_PLACE_DIR)
	@echo "spi-place-eco: box $(SPI_BOX), in $(SPI_PLACE_DIR)"
	@env CHECK_DESIGN=$(REVIEW_LAYOUT)/eco.odb OUTPUT_DIR=$(SPI_PLACE_DIR) SPI_BOX="$(SPI_BOX)" \
	    $(PNR) -threads $(REVIEW_THREADS) -exit scripts/spi_place_eco.tcl \
	    > $(SPI_PLACE_DIR)/place.log 2>&1 || { tail -5 $(SPI_PLACE_DIR)/place.log; exit 1; }
	@grep -E '^spi_place_eco: [^ ]+(,| cells| to)|RSZ-0032' $(SPI_PLACE_DIR)/place.log
	@$(call spi_eco_timing,$(SPI_PLACE_DIR))

# Worst hold paths at the fast corner, with their clock branches
# The session times the sign-off database with the sign-off's parasitics as
# the fill timing check does.
HOLD_PATHS_COUNT ?= 10

hold-paths:
	@test -n "$(HANDOFF_MEMORIES)" || { echo "hold-paths: no memories from $(HANDOFF_CONFIG)"; exit 1; }
	@mkdir -p $(REVIEW_DIR)
	@env CHECK_DESIGN=$(REVIEW_LAYOUT)/signoff.odb SPEF=$(REVIEW_SPEF_DIR)/fast_1p32V_m40C.spef \
	    LIBERTY="$(HANDOFF_LIBS_fast_1p32V_m40C)" COUNT=$(HOLD_PATHS_COUNT) REPORT=$(REVIEW_DIR)/hold_paths.rpt \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/hold_paths.tcl > $(REVIEW_DIR)/hold_paths.log 2>&1; \
	status=$$?; grep '^hold_paths:' $(REVIEW_DIR)/hold_paths.log || tail -5 $(REVIEW_DIR)/hold_paths.log; exit $$status

# Hold repair cells of a layout, a DEF or the layout tool's own database
HOLD_CELLS_DB ?= $(REVIEW_LAYOUT)/final.def

# Count the cells and keep the log
define hold_cells
	env CHECK_DESIGN=$(1) $(PNR) -threads 1 -exit scripts/count_hold_cells.tcl > $(2) 2>&1
endef

hold-cells:
	@mkdir -p $(REVIEW_DIR)
	@$(call hold_cells,$(HOLD_CELLS_DB),$(REVIEW_DIR)/hold_cells.log); \
	status=$$?; grep -E '^(count_hold_cells|  )' $(REVIEW_DIR)/hold_cells.log || tail -5 $(REVIEW_DIR)/hold_cells.log; \
	exit $$status

# Show that the count fails on the placed design, which holds no hold cells
# yet, and on a database that is not there
hold-cells-bad:
	@mkdir -p $(REVIEW_DIR)
	@passed=""; \
	for bad in $(REVIEW_LAYOUT)/place.def $(REVIEW_DIR)/missing.def; do \
	    log=$(REVIEW_DIR)/hold_cells_bad_$$(basename $$bad .def).log; \
	    echo "hold-cells-bad: $$bad"; \
	    if $(call hold_cells,$$bad,$$log); then \
	        echo "hold-cells-bad: the count passed $$bad"; passed="$$passed $$bad"; \
	    elif grep '^count_hold_cells: FAIL' $$log; then \
	        :; \
	    else \
	        tail -3 $$log; echo "hold-cells-bad: $$bad failed without the count's verdict"; passed="$$passed $$bad"; \
	    fi; \
	done; \
	if [ -n "$$passed" ]; then echo "hold-cells-bad: FAIL, not caught:$$passed"; exit 1; fi; \
	echo "hold-cells-bad: every bad input failed as it should"
