# Clock limits that no tree meets
set case(limits) {skew 1}
