# Release 1.5 layouts, as built at 58029a4
82913af0e61ee48c2e1424588f21bf6356089256a63bd6f7e897fb0179740b1d  build/spray_slice/final.def
1d37f6670f6feaa47df7c3d083b5c68563ea0eddadd07ce2b5eadb945229faaf  build/spray_slice/final.gds
325da8e98bd5379ef8c75dffa8009b8e514dafd5e4b8be28afd2894270ef94b3  build/spray_top/final.def
3d662dc1db323270cef3fc5dbe2600d5790a4c14ca48095b04491e7eaadb4a64  build/spray_top/final.gds
