# Extraction of a routed design, handed to the layout tool's timer (laypnr)

proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
