/^reference session /d
