# clock gates lose scan_en, so the gated flops of an idle stage stop shifting
/ICGx[0-9a-zA-Z]*_ASAP7_75t/,/;/s/\.SE(scan_en)/.SE(1'b0)/
