# margins of every partition port group at every copy, for the top, the partition and flat timing,
# from the flat timing of plane-flat and the partition's own slack per group
MARGINS_FLAT ?= $(FLAT_DIR)/flat_groups.csv
MARGINS_PART ?= $(FLAT_DIR)/part_slack.csv
MARGINS_BUDGETS ?= $(PART_BUDGETS)
MARGINS_OUT ?= $(FLAT_DIR)/group_margins.txt

.PHONY: group-margins
group-margins: $(MARGINS_PART)
	python3 scripts/group_margins.py --flat $(MARGINS_FLAT) --part-slack $(MARGINS_PART) \
	  --budgets $(MARGINS_BUDGETS) --known flow/known_misses.tsv --out $(MARGINS_OUT)

# the loads and transitions that the top presents at the copies' pins, from plane-flat, into the
# partition's budget constraints and sign-off limits; the delay budgets stay as they are
.PHONY: part-port-loads
part-port-loads:
	python3 scripts/budgets.py --ports $(FLAT_DIR)/flat_ports.csv --groups $(MARGINS_FLAT) \
	  --record $(PLANE_DIR)/port_loads.json
