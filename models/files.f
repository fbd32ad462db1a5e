// ============================================================================
// files.f    Simulation models of the kit's memory macros
// ============================================================================

models/fakeram7_128x64.sv
models/fakeram7_256x32.sv
models/fakeregfile_128x64.sv
