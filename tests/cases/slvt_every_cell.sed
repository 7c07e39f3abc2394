# Every logic cell of the layout becomes its SLVT variant.
/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /
