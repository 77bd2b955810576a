# functional workload: the full-rate event stream of the bench's workload run, SRAMs at full activity
[power]
macro_mw = { fakeram_256x128 = 2.2, fakeregfile_128x64 = 0.99 }
