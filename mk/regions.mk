# receiver sweep against wider regions of spoiled samples, 200 seeds a setting,
# with the sweep's minimum run of 3 points and, for comparison, of 4; about 10 min
REGIONS_BUILD := $(BUILD)/regions
REGIONS_SETTINGS := 120,80,30 120,80,100 120,80,150 120,80,200 120,80,275 405,285,30 120,80,340
REGIONS_LIMIT_SETTINGS := 180,120,30 300,200,30
REGIONS_SEEDS := 200

.PHONY: links-regions
RELEASE_TARGETS += links-regions

links-regions:
	mkdir -p $(REGIONS_BUILD)/run4
	sed "s/localparam \[3:0\] MIN_RUN     = 4'd3;/localparam [3:0] MIN_RUN     = 4'd4;/" rtl/link/link_rx.v \
		> $(REGIONS_BUILD)/run4/link_rx.v
	! cmp -s rtl/link/link_rx.v $(REGIONS_BUILD)/run4/link_rx.v || { echo "links-regions: MIN_RUN edit changed nothing"; exit 1; }
	$(LINKS_VERILATOR) --top-module tb_link_rx -Mdir $(REGIONS_BUILD)/vl_run3 -o tb_link_rx \
		$(LINKS_TB_RX) > $(REGIONS_BUILD)/vl_run3.log 2>&1
	$(LINKS_VERILATOR) --top-module tb_link_rx -Mdir $(REGIONS_BUILD)/vl_run4 -o tb_link_rx \
		$(filter-out rtl/link/link_rx.v,$(LINKS_TB_RX)) $(REGIONS_BUILD)/run4/link_rx.v > $(REGIONS_BUILD)/vl_run4.log 2>&1
	scripts/link_regions.sh $(REGIONS_BUILD)/vl_run3/tb_link_rx $(REGIONS_BUILD)/run3 $(REGIONS_SEEDS) \
		$(REGIONS_SETTINGS) $(REGIONS_LIMIT_SETTINGS) | tee $(REGIONS_BUILD)/run3.txt; test $${PIPESTATUS[0]} = 0
	scripts/link_regions.sh $(REGIONS_BUILD)/vl_run4/tb_link_rx $(REGIONS_BUILD)/run4 $(REGIONS_SEEDS) \
		120,80,30 $(REGIONS_LIMIT_SETTINGS) | tee $(REGIONS_BUILD)/run4.txt; test $${PIPESTATUS[0]} = 0
	@echo "links-regions: tables in $(REGIONS_BUILD)/run3.txt and run4.txt"
