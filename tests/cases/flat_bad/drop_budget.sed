# Drops the minimum output budget of the result stream from the partition's SDC
/^set det_output_min /d
