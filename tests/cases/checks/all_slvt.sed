# Every placed standard cell swapped to its SLVT twin
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_[LR] /_ASAP7_75t_SL /
