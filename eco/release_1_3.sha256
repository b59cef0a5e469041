# Release 1.3 layouts, as built at 7c2de92
c3dc0e132ad5b2857707369b8e4f89c485636543145644caf9ff4b56667c2483  build/spray_slice/final.def
3f89a89869cb2162a4a8d0c8e49d817039005196c38ff58b2ededf15dea78738  build/spray_slice/final.gds
94c33222123b617c3595953c13d8ca94f1c2600afc8eb7e504d328fcc52da828  build/spray_top/final.def
83114970bfd06001abc30581b08ca2b886c3272bf9b49a126a7308f3283fa21d  build/spray_top/final.gds
