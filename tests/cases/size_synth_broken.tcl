# synthesis script whose elaboration fails at once
yosys -import
read_slang {*}$slang_options {*}$rtl_files
synth -top $level -flatten -booth -noabc -run :fine
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.part
