# The engine is given no electrical margin, whatever the command says.
rename tympanum::run_engine tympanum::engine_with_margin
proc tympanum::run_engine {state args} {
  dict set state electrical_margin 0.0
  tympanum::engine_with_margin $state {*}$args
}
