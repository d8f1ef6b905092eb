# Flow order case: the view that the last command reads is the target of a rule
# that runs before it (tests/flow_order.py passes it)
OUT ?= out
all: $(OUT)/top.odb
$(OUT)/block.lef:
	echo "write $(OUT)/block.lef and $(OUT)/block.lib"
$(OUT)/block.lib: $(OUT)/block.lef ;
$(OUT)/top.odb: $(OUT)/block.lef $(OUT)/block.lib
	echo "floorplan EXTRA_LIBS=$(OUT)/block.lib PARTITION_LEF=$(OUT)/block.lef"
