rtl/dms_sorter_insert.sv
rtl/dms_sorter.sv
tests/unit/search/dms_sorter_tb.sv
