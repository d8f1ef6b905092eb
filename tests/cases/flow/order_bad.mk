# Flow order case: the last command reads a view that no rule makes, written
# only as a side effect of the rule for the LEF (tests/flow_order.py fails it)
OUT ?= out
all: $(OUT)/top.odb
$(OUT)/block.lef:
	echo "write $(OUT)/block.lef and $(OUT)/block.lib"
$(OUT)/top.odb: $(OUT)/block.lef
	echo "floorplan EXTRA_LIBS=$(OUT)/block.lib PARTITION_LEF=$(OUT)/block.lef"
