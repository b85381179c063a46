# expect: outline
export ELAENIA_CORE_SIZE = 2400.00 1530.90
