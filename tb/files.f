tb/fpn_merge_tb.sv
