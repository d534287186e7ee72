# Flow settings with a signal layer too many

set CORE_UTILIZATION 45
set TAP_DISTANCE 14
set MACRO_PLACE_HALO {10.0 10.0}
set IO_PLACER_H met3
set IO_PLACER_V met2
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met5
set SUPPLY_PIN_LAYER met5
