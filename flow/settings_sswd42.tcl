# SSWD42 flow settings, over those of sswd

# Floorplan: the derivative's own 3:2 outline at 56%, fixed at its freeze
set die_width 205.092
set die_height 137.430

# Receiver region kept at the released block's width, so the extra width goes to the decoder
set west_share 0.2547

# Pins in release 1.2's order along each edge (scripts/pin_order.py)
set pin_order_file flow/pin_order.txt

# Utilization bands at placement, as for sswd: the decoder's extra cells fill
# the middle region to about 62%, inside its band
set region_bands {west {0.45 0.65} middle {0.45 0.65} east {0.45 0.65}}
