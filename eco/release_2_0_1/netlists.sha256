0e60bb49cf598fbda6f4c73773ee01b8e8c85fc099920e0a5d93a470873fc35a  release_2_0_grade
