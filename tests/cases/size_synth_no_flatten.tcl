# synthesis script without the flat generic synthesis step
yosys -import
read_slang {*}$slang_options {*}$rtl_files
synth -top $level -booth -noabc -run :fine
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.part
