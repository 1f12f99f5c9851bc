# Timing reports of the signed-off layout
