# The die of the first layout, wider and shorter than configured.
set microns {84.672 127.44}
set outline [odb::Rect old_outline 0 0 {*}[lmap value $microns {ord::microns_to_dbu $value}]]
[ord::get_db_block] setDieArea $outline
